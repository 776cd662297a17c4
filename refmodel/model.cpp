// ============================================================================
// model.cpp  Arbiter, sequence table and lane behaviour
// ============================================================================
#include "model.h"

#include <algorithm>
#include <climits>
#include <deque>
#include <queue>
#include <set>
#include <sstream>

namespace refmodel {

const char* verdict_name(Verdict v) {
  static const char* names[] = {"deliver", "deliver_gap", "deliver_late",
                                "duplicate", "unsubscribed", "foreign"};
  return names[v];
}

Verdict Table::lookup(uint32_t instrument, uint32_t seq, int channel, bool late_ok,
                      std::vector<LogEntry>* log) {
  if (instrument >= kTableSize) return kForeign;
  TableWord& w = words_[instrument];
  if (w.owner != channel) return kForeign;
  Verdict verdict;
  bool write = false;
  if (!w.seen) {
    verdict = kDeliver;
    write = true;
  } else if (seq > w.seq) {
    verdict = seq == w.seq + 1 ? kDeliver : kDeliverGap;
    write = true;
  } else {
    verdict = late_ok ? kDeliverLate : kDuplicate;
  }
  if (write) {
    if (log) log->push_back({instrument, w.seq, w.seen, seq, true});
    w.seq = seq;
    w.seen = true;
  }
  if (!w.subscribed && verdict <= kDeliverLate) verdict = kUnsubscribed;
  return verdict;
}

// Only {seq, seen} are compared and restored, so a subscription change made
// while the copy was in flight survives the undo.
void Table::restore(const std::vector<LogEntry>& log) {
  for (auto e = log.rbegin(); e != log.rend(); ++e) restore(*e);
}

void Table::restore(const LogEntry& e) {
  TableWord& w = words_[e.instrument];
  if (w.seq == e.seq_after && w.seen == e.seen_after) {
    w.seq = e.seq_before;
    w.seen = e.seen_before;
  }
}

int verdict_flags(Verdict v) {
  return v == kDeliverGap ? kFlagGap : v == kDeliverLate ? kFlagLate : 0;
}

Envelope data_envelope(int channel, int lane, uint32_t packet, const DecodedEntry& entry,
                       int flags) {
  Envelope e;
  e.set_header(kKindData, flags, channel, lane);
  e.word[1] = packet;
  e.word[2] = uint32_t(entry.template_id) << 16;
  e.set_data(0, entry.instrument);
  e.set_data(1, entry.seq);
  for (int f = 0; f < 6; ++f) e.set_data(2 + f, entry.field[f]);
  e.set_data(8, uint32_t(entry.transact_time));
  e.set_data(9, uint32_t(entry.transact_time >> 32));
  e.set_data(11, uint32_t(entry.index));
  return e;
}

Envelope event_envelope(int kind, int channel, int lane, uint32_t packet, uint32_t count) {
  Envelope e;
  e.set_header(kind, 0, channel, lane);
  e.word[1] = packet;
  e.set_data(0, count);
  return e;
}

namespace {

enum EventType {
  kLineDown, kLineUp, kCopyEnd, kKey, kHeader, kRegister,
  kResetStart, kResetEnd, kAccept, kTimer, kReissue, kEnables
};

struct Event {
  Time time;
  int type;
  uint64_t order;
  int a;
  int64_t b;
  uint64_t epoch;
};

struct Later {
  bool operator()(const Event& x, const Event& y) const {
    if (x.time != y.time) return x.time > y.time;
    if (x.type != y.type) return x.type > y.type;
    return x.order > y.order;
  }
};

enum CopyState { kPending, kIgnored, kFirst, kStandby, kDiscarded, kDone };

constexpr Time kNever = INT64_MAX;

bool older(uint32_t a, uint32_t b) { return int32_t(a - b) < 0; }

struct Flight {
  int copy = -1;
  uint32_t packet = 0;
  uint32_t source = 0;
  bool keyed = false;
  bool orphan = false;
  std::vector<LogEntry> log;
  std::set<int> lanes;
  std::set<int> firm_lanes;
};

struct Standby {
  int copy = -1;
  int side = 0;
  bool ended = false;
  bool wanted = false;
  bool own_good = false;
  int repeat = -1;
  bool repeat_ended = false;
};

struct Reissue {
  int copy = -1;
  Time start = 0;
  Time end = 0;
  Time release = 0;
  int items = 0;
};

// A reissue whose window is still open, with the records and the slot
// release that follow its end. The late edge in force is the quiet figure
// while the live load is surely quiet and the loaded figure otherwise.
struct OpenReissue {
  int channel = 0;
  uint32_t packet = 0;
  int copy = -1;
  int entries = 0;
  Time start = 0;
  Time end = 0;
  bool checked = false;
  std::vector<size_t> records;
  size_t slot = 0;
  Time from = 0;
  Time release = 0;
  int others = 0;
  bool quiet = true;
};

// Grants or time taken from a channel's reissue checks by another
// channel's reissued entries or by a replay of its own.
struct Widening {
  Time time;
  int entries;
  Time pause;
  int source;
};

// A live entry and the time at which it was checked.
struct LiveCheck {
  size_t record;
  int channel;
  uint32_t instrument;
  Time time;
};

struct Restore {
  Time time;
  LogEntry entry;
};

// Arbiter state after the A/B arbiter datasheet and checker marks after the
// checker datasheet, one per channel.
struct Channel {
  bool synced = false;
  uint32_t expected = 0;
  std::set<uint32_t> settled;
  Flight flight[2];
  bool flying[2] = {};
  bool have_mark = false;
  uint32_t mark = 0;
  bool fading[2] = {};
  uint32_t fading_packet[2] = {};
  Time fading_until[2] = {};
  std::deque<Restore> restores;
  std::map<uint32_t, Standby> standby;
  std::map<uint32_t, Reissue> reissue;
  std::vector<Reissue> reissue_slots;
  Time context_free = 0;
  Time check_free = 0;
  std::vector<Widening> widenings;
  bool demoted[2] = {};
  int good_run[2] = {};
  int64_t passed[2] = {-1, -1};
  int64_t last_failed[2] = {-1, -1};
  bool reach_valid = false;
  uint32_t reach = 0;
  bool timing = false;
  uint32_t timer_packet = 0;
  Time timer_start = 0;
  std::map<uint32_t, std::vector<size_t>> retracts;
  uint64_t epoch = 0;
};

struct Window {
  Time low;
  Time high;
};

bool inside(const std::vector<Window>& windows, Time t) {
  for (const Window& w : windows)
    if (t >= w.low && t <= w.high) return true;
  return false;
}

// ============================================================================
// Live load
// ============================================================================

// Descriptor windows of the live entries, by copy and entry index.
using EntryKey = std::pair<int, size_t>;
using LoadWindows = std::map<EntryKey, Window>;

// Spans in which the live load level may reach the quiet threshold, as a
// grant in decode_clk sees it. A descriptor may be taken anywhere in its
// window, so the bound adds its step at the window's start and keeps it
// until the window's end before it drains. The level saturates, so the
// bound never exceeds the limit plus a step for each window still open.
std::vector<Window> loaded_spans(const LoadWindows& load) {
  std::vector<int64_t> starts, ends;
  for (const auto& entry : load) {
    starts.push_back(entry.second.low * 3 / 20);
    ends.push_back((entry.second.high * 3 + 19) / 20 + 1);
  }
  std::sort(starts.begin(), starts.end());
  std::sort(ends.begin(), ends.end());

  std::vector<Window> spans;
  auto to_ns = [](int64_t clock) { return clock * 20 / 3; };
  int64_t clock = 0, level = 0, span_from = -1;
  int open = 0;
  size_t next_start = 0, next_end = 0;
  while (next_start < starts.size() || open > 0 || level > 0) {
    if (open == 0 && level == 0) clock = std::max(clock, starts[next_start]);
    for (; next_end < ends.size() && ends[next_end] <= clock; ++next_end) --open;
    int arrivals = 0;
    for (; next_start < starts.size() && starts[next_start] <= clock; ++next_start) ++arrivals;
    open += arrivals;
    level = std::max<int64_t>(level - 1 + kLoadStep * arrivals, kLoadStep * open);
    level = std::min<int64_t>(level, kLoadLimit + kLoadStep * open);
    bool loaded = level >= kLoadQuiet;
    if (loaded && span_from < 0) span_from = clock;
    if (!loaded && span_from >= 0) {
      spans.push_back({to_ns(span_from), to_ns(clock) + kQuietSeen});
      span_from = -1;
    }
    ++clock;
  }
  if (span_from >= 0) spans.push_back({to_ns(span_from), to_ns(clock) + kQuietSeen});
  return spans;
}

bool surely_quiet(const std::vector<Window>& spans, Time low, Time high) {
  auto after = std::lower_bound(spans.begin(), spans.end(), low,
                                [](const Window& w, Time t) { return w.high < t; });
  return after == spans.end() || after->low > high;
}

class Run {
 public:
  Run(const Scenario& scenario, const Wire& wire, const Perturbation& p, const LoadWindows* load)
      : s(scenario), wire(wire), p(p) {
    if (load) spans = loaded_spans(*load);
  }

  Prediction go();
  const LoadWindows& descriptors() const { return live_load; }

 private:
  const Scenario& s;
  const Wire& wire;
  Perturbation p;
  std::vector<Window> spans;
  LoadWindows live_load;
  Table table;
  Channel channel[kChannels];
  Prediction out;
  std::vector<int> state;
  std::vector<Time> cut;
  std::priority_queue<Event, std::vector<Event>, Later> queue;
  uint64_t order = 0;
  uint32_t next_source = 1;
  std::vector<OpenReissue> open_reissues;
  std::vector<LiveCheck> live_checks;
  bool phy_up[kLines] = {true, true, true, true, true, true};
  bool line_reset[kLines] = {};
  bool enabled[kLines] = {true, true, true, true, true, true};
  bool decode_reset = false;
  Time accept_from[kLines] = {};
  std::vector<Window> cut_windows[kLines];
  std::vector<Window> table_windows;
  std::vector<Window> link_windows;
  std::vector<Window> exempt_windows;
  std::vector<Time> time_resets;
  std::map<std::pair<int, uint32_t>, Time> poisoned;

  [[noreturn]] void reject(const std::string& message) { throw ScenarioError(message); }
  void push(Time t, int type, int a, int64_t b = 0, uint64_t epoch = 0) {
    queue.push({t, type, order++, a, b, epoch});
  }
  Time shift(const Copy& copy) const { return copy.side ? p.line_b_shift : 0; }
  bool up(int c, int side) const {
    int line = 2 * c + side;
    return phy_up[line] && enabled[line] && !line_reset[line] && !decode_reset;
  }
  void count(const std::string& key, long n = 1) { out.counts[key] += n; }

  int steer(int c, uint32_t instrument);
  bool in_window(const Channel& ch, uint32_t packet) const;
  bool settled(const Channel& ch, uint32_t packet) const;
  bool late_ok(const Channel& ch, int side, uint32_t packet, Time t) const;
  void apply_restores(Channel& ch, Time t);
  size_t add(Record r);
  void add_all_lanes(int kind, int c, uint32_t packet, uint32_t count, uint32_t source,
                     Time low, Time high);
  void receive_window(Record& r, const Copy& copy);
  Time last_byte(const Copy& copy, const DecodedEntry& entry) const;
  void note_descriptor(const Copy& copy, size_t index, Time key);
  void poison_check(int c, uint32_t instrument, Time t, const char* what);

  void on_header(const Event& e);
  void note_reach(const Event& e);
  void on_key(const Event& e);
  void on_orphan_key(const Copy& copy, const DecodedEntry& entry, Time nominal);
  void on_end(const Event& e);
  void on_reset(const Event& e, bool start);
  void on_reissue(const Event& e);
  void on_enables(const Event& e);

  void store_standby(Channel& ch, uint32_t packet, int copy, Time t);
  void store_repeat(Channel& ch, Standby& kept, int copy, Time t);
  void discard_standby(Channel& ch, std::map<uint32_t, Standby>::iterator sb);
  int slots_held(const Channel& ch, Time t, bool surely) const;
  void start_flight(Channel& ch, int side, int copy);
  void finish_copy(int copy, Time t, int status);
  void fail_flight(Channel& ch, int side, Time t);
  void demote(Channel& ch, int c, int side);
  void commit(Channel& ch, int c, uint32_t packet, Time t);
  void restart(Channel& ch, int c, uint32_t packet, Time t);
  void queue_reissue(Channel& ch, int c, uint32_t packet, int copy, Time t);
  void settle_windows();
  bool walk_windows();
  void count_loaded();
  void free_check_order();
  void start_timer(Channel& ch, int c, Time t);
  bool timer_expired(const Channel& ch, int c, Time t) const;
  void evaluate(int c, Time t);
  void cut_line(int line, Time t);
  void restart_channels();
  void reset_checkers(Time t);
  void mark_link_drops();

  // event reserve
  struct Fill {
    Time low;
    Time high;
    bool sure;
  };
  struct Hold {
    Time low;
    Time high;
  };
  struct Outage {
    Time sure_low, sure_high;
    Time maybe_low, maybe_high;
    Time release_low, release_high;
  };
  enum Room { kRoomFree, kRoomNone, kRoomUnknown };
  std::vector<Outage> outages;
  std::vector<Fill> fills[kLanes];
  void collect_outages();
  Room room_at(int lane, Time low, Time high, int peers) const;
  Hold lane_hold(int lane, Time low, Time high, Room room) const;
  void apply_event_limits();
};

int Run::steer(int c, uint32_t instrument) {
  auto found = s.steering.find({c, instrument & kSteerMask});
  if (found == s.steering.end())
    reject("channel " + std::to_string(c) + " instrument " + std::to_string(instrument) +
           " is delivered but has no steering entry");
  return found->second;
}

bool Run::in_window(const Channel& ch, uint32_t packet) const {
  if (!ch.synced) return false;
  int32_t d = int32_t(packet - ch.expected);
  return d >= -int32_t(kWindow) && d < int32_t(kWindow);
}

bool Run::settled(const Channel& ch, uint32_t packet) const {
  return in_window(ch, packet) && (older(packet, ch.expected) || ch.settled.count(packet));
}

// A first copy's entry may be late when its packet is older than the
// committed mark, or than the packet of the other first-copy context from its
// first key until its restores are sent.
bool Run::late_ok(const Channel& ch, int side, uint32_t packet, Time t) const {
  bool late = ch.have_mark && older(packet, ch.mark);
  int other = 1 - side;
  if (ch.flying[other] && ch.flight[other].keyed && !ch.flight[other].orphan &&
      older(packet, ch.flight[other].packet))
    late = true;
  if (ch.fading[other] && t < ch.fading_until[other] && older(packet, ch.fading_packet[other]))
    late = true;
  return late;
}

void Run::apply_restores(Channel& ch, Time t) {
  while (!ch.restores.empty() && ch.restores.front().time <= t) {
    table.restore(ch.restores.front().entry);
    ch.restores.pop_front();
  }
}

size_t Run::add(Record r) {
  if (inside(link_windows, r.time_low)) r.optional = true;
  if (r.optional || inside(exempt_windows, r.time_low)) r.last_byte = 0;
  out.records.push_back(r);
  return out.records.size() - 1;
}

void Run::add_all_lanes(int kind, int c, uint32_t packet, uint32_t n, uint32_t source,
                        Time low, Time high) {
  for (int lane = 0; lane < kLanes; ++lane) {
    Record r;
    r.lane = lane;
    r.source = source;
    r.index = kind == kKindReset ? 0 : kIndexLast;
    r.time_low = low;
    r.time_high = high;
    r.envelope = event_envelope(kind, c, lane, packet, n);
    add(r);
  }
}

// Card time is stamped two rx_clk edges before the SFD byte is registered
// behind the input cells, which puts it 1 to 27 ns after the SFD at the pins.
// A copy that was on the line shortly before a sys_clk reset may be captured
// after the offset of the new time set, so its window is widened.
void Run::receive_window(Record& r, const Copy& copy) {
  Time low = copy.sfd() + kReceiveFromSfd;
  Time high = copy.sfd() + kReceiveToSfd;
  for (Time reset : time_resets)
    if (copy.sfd() < reset && copy.end_time() > reset - kResetMargin) {
      low -= kTimeSetTolerance;
      high += kTimeSetTolerance;
    }
  r.receive_low = uint32_t(low);
  r.receive_high = uint32_t(high);
}

Time Run::last_byte(const Copy& copy, const DecodedEntry& entry) const {
  int bytes = kPayloadStart + entry.offset + entry.length;
  if (entry.offset + entry.length > copy.received) return 0;
  Time drift = s.drift_ppm[copy.line] ? (Time(bytes) * kByteTime * kDriftPpmLimit + 999999) / 1000000 : 0;
  return copy.start + kByteTime * bytes + kEdgeAllowance + drift;
}

// The descriptor of a live entry reaches ring_manager 162 to 298 ns after
// the entry's last byte at the pins. An entry cut short before its last
// byte is taken anywhere from its key to the end of its frame.
void Run::note_descriptor(const Copy& copy, size_t index, Time key) {
  const DecodedEntry& entry = copy.decoded.entries[index];
  Time latest = last_byte(copy, entry);
  Window window{key, copy.end_time() + kEdgeAllowance + kUpstreamHigh};
  if (latest) {
    Time nominal = copy.start + kByteTime * (kPayloadStart + entry.offset + entry.length);
    window = {2 * nominal - latest + kUpstreamLow, latest + kUpstreamHigh};
  }
  live_load[{copy.id, index}] = window;
}

void Run::poison_check(int c, uint32_t instrument, Time t, const char* what) {
  auto poison = poisoned.find({c, instrument});
  if (poison != poisoned.end() && t > poison->second)
    reject("instrument " + std::to_string(instrument) + " is " + what +
           " after a reset left its table word undetermined");
}

// ============================================================================
// Arbiter
// ============================================================================

// Roles in the order of the arbiter datasheet: line down, other line's first
// copy in flight, packet settled, demoted line, otherwise a first copy.
void Run::on_header(const Event& e) {
  const Copy& copy = wire.copies[size_t(e.a)];
  Channel& ch = channel[copy.channel];
  int side = copy.side;
  int other = 1 - side;
  uint32_t packet = copy.header_seq;
  if (!up(copy.channel, side) || e.time < accept_from[copy.line] || cut[size_t(e.a)] <= e.time) {
    state[size_t(e.a)] = kIgnored;
    return;
  }
  state[size_t(e.a)] = kDiscarded;
  if (ch.flying[other] && ch.flight[other].packet == packet) {
    store_standby(ch, packet, e.a, e.time);
    return;
  }
  if (settled(ch, packet)) {
    count("copies_dropped");
    return;
  }
  // A failed first copy whose standby copy is still being written is
  // repaired by that copy, so a repeat only waits beside it.
  auto kept = ch.standby.find(packet);
  if (kept != ch.standby.end() && kept->second.wanted && !kept->second.ended) {
    store_repeat(ch, kept->second, e.a, e.time);
    return;
  }
  bool kept_other = kept != ch.standby.end() && kept->second.side == other;
  if (ch.demoted[side] && up(copy.channel, other) && !kept_other) {
    int surely = slots_held(ch, e.time, true);
    int maybe = slots_held(ch, e.time, false);
    if (maybe < kStandbySlots) {
      store_standby(ch, packet, e.a, e.time);
      return;
    }
    if (surely < kStandbySlots)
      reject("channel " + std::to_string(copy.channel) + ": a demoted line's copy at " +
             format_time(e.time) + " finds a standby slot free or not, depending on when a reissue ends");
    count("demoted_first_copies");
  }
  if (kept != ch.standby.end() && kept->second.side == side) {
    count("copies_dropped");
    return;
  }
  start_flight(ch, side, e.a);
}

// A queued reissue frees its slot once the decoder has taken its end token,
// somewhere between its start and its release bound. The lower count takes
// every such slot as free, the upper one as held.
int Run::slots_held(const Channel& ch, Time t, bool surely) const {
  int held = int(ch.standby.size());
  for (const auto& entry : ch.standby) held += entry.second.repeat >= 0;
  for (const Reissue& r : ch.reissue_slots) held += (surely ? r.start : r.release) > t;
  return held;
}

void Run::store_repeat(Channel& ch, Standby& kept, int copy, Time t) {
  const Copy& c = wire.copies[size_t(copy)];
  if (kept.repeat >= 0 || kept.side == c.side) {
    count("copies_dropped");
    return;
  }
  int surely = slots_held(ch, t, true);
  int maybe = slots_held(ch, t, false);
  if (maybe >= kStandbySlots) {
    if (surely < kStandbySlots)
      reject("channel " + std::to_string(c.channel) + ": a repeat at " + format_time(t) +
             " finds a standby slot free or not, depending on when a reissue ends");
    count("copies_dropped");
    count("repeats_dropped_full");
    return;
  }
  kept.repeat = copy;
  kept.repeat_ended = false;
  state[size_t(copy)] = kStandby;
  count("standby_stored");
  count("repeats_kept");
}

void Run::discard_standby(Channel& ch, std::map<uint32_t, Standby>::iterator sb) {
  for (int copy : {sb->second.copy, sb->second.repeat}) {
    if (copy < 0) continue;
    int& copy_state = state[size_t(copy)];
    if (copy_state == kStandby) copy_state = kDiscarded;
  }
  ch.standby.erase(sb);
}

void Run::store_standby(Channel& ch, uint32_t packet, int copy, Time t) {
  if (ch.standby.count(packet)) {
    count("copies_dropped");
    return;
  }
  if (slots_held(ch, t, false) >= kStandbySlots)
    reject("channel " + std::to_string(wire.copies[size_t(copy)].channel) +
           " needs more than four standby slots at " + format_time(t));
  ch.standby[packet] = Standby{copy, wire.copies[size_t(copy)].side, false, false};
  state[size_t(copy)] = kStandby;
  count("standby_stored");
}

void Run::start_flight(Channel& ch, int side, int copy) {
  const Copy& c = wire.copies[size_t(copy)];
  Flight& f = ch.flight[side];
  f = Flight();
  f.copy = copy;
  f.packet = c.header_seq;
  f.source = next_source++;
  ch.flying[side] = true;
  ch.fading[side] = false;
  state[size_t(copy)] = kFirst;
  count("first_copies");
}

void Run::on_key(const Event& e) {
  const Copy& copy = wire.copies[size_t(e.a)];
  int current = state[size_t(e.a)];
  if (current != kFirst || e.time > cut[size_t(e.a)]) return;
  Channel& ch = channel[copy.channel];
  Flight& f = ch.flight[copy.side];
  const DecodedEntry& entry = copy.decoded.entries[size_t(e.b)];
  Time nominal = e.time - shift(copy);

  poison_check(copy.channel, entry.instrument, nominal, "used again");
  bool in_reset = inside(table_windows, nominal);
  if (in_reset) {
    for (const Window& w : table_windows)
      if (nominal >= w.low && nominal <= w.high) poisoned[{copy.channel, entry.instrument}] = w.high;
  }
  if (f.orphan) {
    on_orphan_key(copy, entry, nominal);
    return;
  }

  apply_restores(ch, e.time);
  bool late = late_ok(ch, copy.side, f.packet, e.time);
  f.keyed = true;
  Verdict v = table.lookup(entry.instrument, entry.seq, copy.channel, late, &f.log);
  count(std::string("verdict_") + verdict_name(v));
  if (v > kDeliverLate) return;

  int emission = entry.offset + entry.emission;
  bool complete = emission < copy.forwarded() &&
                  copy.beat_done(emission) + shift(copy) <= cut[size_t(e.a)];
  if (!complete) return;
  Record r;
  r.lane = steer(copy.channel, entry.instrument);
  r.source = f.source;
  r.index = uint32_t(entry.index) + 1;
  r.time_low = r.time_high = nominal;
  r.optional = in_reset || inside(cut_windows[copy.line], nominal);
  Time end = copy.start + kByteTime * (kPayloadStart + entry.offset + entry.length);
  r.last_byte = end + shift(copy) <= cut[size_t(e.a)] ? last_byte(copy, entry) : 0;
  receive_window(r, copy);
  int flags = verdict_flags(v) | (copy.side ? kFlagLineB : 0);
  r.envelope = data_envelope(copy.channel, r.lane, f.packet, entry, flags);
  live_checks.push_back({add(r), copy.channel, entry.instrument, e.time});
  note_descriptor(copy, size_t(e.b), nominal);
  f.lanes.insert(r.lane);
  if (!r.optional) f.firm_lanes.insert(r.lane);
}

// The checker loses a first copy that was in flight at a sys_clk reset, while
// the arbiter follows it to its end. Its later entries may or may not be
// checked, so they are optional with free gap and late flags, and their
// instruments are not used again.
void Run::on_orphan_key(const Copy& copy, const DecodedEntry& entry, Time nominal) {
  auto& poison = poisoned[{copy.channel, entry.instrument}];
  poison = std::max(poison, std::max(nominal, copy.end_time()));
  if (entry.instrument >= kTableSize) return;
  const TableWord& w = table.at(entry.instrument);
  if (w.owner != copy.channel || !w.subscribed) return;
  int emission = entry.offset + entry.emission;
  if (emission >= copy.forwarded() || copy.beat_done(emission) + shift(copy) > cut[size_t(copy.id)])
    return;
  Record r;
  r.lane = steer(copy.channel, entry.instrument);
  r.source = next_source++;
  r.index = uint32_t(entry.index) + 1;
  r.time_low = r.time_high = nominal;
  r.optional = true;
  r.flag_mask = uint8_t(~(kFlagGap | kFlagLate));
  receive_window(r, copy);
  r.envelope = data_envelope(copy.channel, r.lane, copy.header_seq, entry,
                             copy.side ? kFlagLineB : 0);
  add(r);
  note_descriptor(copy, size_t(&entry - copy.decoded.entries.data()), nominal);
}

void Run::on_end(const Event& e) {
  int current = state[size_t(e.a)];
  if (current != kFirst && current != kStandby && current != kDiscarded) return;
  if (cut[size_t(e.a)] < e.time) return;
  finish_copy(e.a, e.time, wire.copies[size_t(e.a)].status);
}

void Run::finish_copy(int id, Time t, int status) {
  const Copy& copy = wire.copies[size_t(id)];
  int c = copy.channel;
  Channel& ch = channel[c];
  int side = copy.side;
  int other = 1 - side;
  uint32_t packet = copy.header_seq;
  bool good = status == 0;
  int prior = state[size_t(id)];
  state[size_t(id)] = kDone;

  if (good) {
    for (auto& entry : ch.standby)
      if (entry.second.side == side && entry.second.ended) entry.second.own_good = true;
    ch.passed[side] = std::max<int64_t>(ch.passed[side], packet);
    if (++ch.good_run[side] >= s.demote_run[c] && ch.demoted[side]) {
      ch.demoted[side] = false;
      count("promotions");
    }
  } else {
    ch.good_run[side] = 0;
    count("bad_copies");
  }

  if (prior == kFirst) {
    ch.flying[side] = false;
    if (!good && ch.flight[side].orphan)
      reject("channel " + std::to_string(c) + ": a first copy in flight at a sys_clk reset fails at " +
             format_time(t) + ", whose undo the model does not predict");
    if (good && !ch.flight[side].orphan) {
      if (!ch.have_mark || older(ch.mark, packet)) ch.mark = packet;
      ch.have_mark = true;
    }
    if (good) {
      auto sb = ch.standby.find(packet);
      if (sb != ch.standby.end()) discard_standby(ch, sb);
      if (ch.last_failed[other] == int64_t(packet)) demote(ch, c, other);
      commit(ch, c, packet, t);
    } else {
      fail_flight(ch, side, t);
      ch.last_failed[side] = packet;
      auto sb = ch.standby.find(packet);
      if (sb != ch.standby.end()) {
        if (sb->second.ended) {
          int standby_copy = sb->second.copy;
          ch.standby.erase(sb);
          queue_reissue(ch, c, packet, standby_copy, t);
          demote(ch, c, side);
        } else {
          sb->second.wanted = true;
        }
      }
    }
  } else if (prior == kStandby) {
    auto sb = ch.standby.find(packet);
    if (sb != ch.standby.end() && sb->second.repeat == id) {
      if (good)
        sb->second.repeat_ended = true;
      else
        sb->second.repeat = -1;
    } else if (sb != ch.standby.end() && sb->second.copy == id) {
      Standby kept = sb->second;
      if (good && kept.wanted) {
        discard_standby(ch, sb);
        queue_reissue(ch, c, packet, id, t);
        if (ch.last_failed[other] == int64_t(packet)) demote(ch, c, other);
      } else if (good) {
        sb->second.ended = true;
      } else if (kept.repeat < 0) {
        ch.standby.erase(sb);
      } else if (kept.repeat_ended) {
        ch.standby.erase(sb);
        queue_reissue(ch, c, packet, kept.repeat, t);
        if (ch.last_failed[side] == int64_t(packet)) demote(ch, c, side);
      } else {
        // The repeat takes the failed copy's place
        sb->second = Standby{kept.repeat, other, false, true, false, -1, false};
      }
    }
  }
  evaluate(c, t);
}

void Run::demote(Channel& ch, int c, int side) {
  if (!up(c, 1 - side)) return;
  if (!ch.demoted[side]) count("demotions");
  ch.demoted[side] = true;
  ch.good_run[side] = 0;
  ch.demoted[1 - side] = false;
}

// The log is replayed newest first once the copy's verdicts are back. Each
// restore takes effect when the checker sends it, so lookups issued before
// then still see the failed copy's writes.
void Run::fail_flight(Channel& ch, int side, Time t) {
  Flight f = ch.flight[side];
  ch.flying[side] = false;
  const Copy& copy = wire.copies[size_t(f.copy)];
  Time when = t;
  Time queued = ch.restores.empty() ? t : ch.restores.back().time;
  for (auto e = f.log.rbegin(); e != f.log.rend(); ++e) {
    if (p.reissue_late)
      when = std::max(queued, t + kRestoreStart) + kRestoreEach * Time(e - f.log.rbegin());
    ch.restores.push_back({when, *e});
  }
  ch.fading[side] = true;
  ch.fading_packet[side] = f.packet;
  ch.fading_until[side] = when;
  apply_restores(ch, t);
  count("failed_first_copies");

  // The checker takes no credit while it replays the log, so every reissue
  // of the channel not yet checked waits for the whole replay.
  Time replay = kReplayBase + kReplayPerRestore * Time(f.log.size());
  ch.check_free = std::max(ch.check_free, t) + replay;
  ch.widenings.push_back({t, 0, replay, -1});
  settle_windows();

  for (int lane : f.lanes) {
    Record r;
    r.lane = lane;
    r.source = f.source;
    r.index = kIndexLast;
    r.time_low = r.time_high = t - shift(copy);
    r.optional = !f.firm_lanes.count(lane);
    r.envelope = event_envelope(kKindRetract, copy.channel, lane, f.packet, 0);
    ch.retracts[f.packet].push_back(add(r));
    count("retracts");
  }
}

// A packet is settled by a good first copy or by a queued reissue. A packet
// outside the window restarts the numbering with a channel reset event.
void Run::commit(Channel& ch, int c, uint32_t packet, Time t) {
  count("packets_committed");
  if (!in_window(ch, packet)) {
    restart(ch, c, packet, t);
    return;
  }
  if (older(packet, ch.expected)) return;
  ch.settled.insert(packet);
  while (ch.settled.count(ch.expected)) ch.settled.erase(ch.expected++);
}

void Run::restart(Channel& ch, int c, uint32_t packet, Time t) {
  ch.synced = true;
  ch.expected = packet + 1;
  ch.settled.clear();
  while (!ch.standby.empty()) discard_standby(ch, ch.standby.begin());
  ch.passed[0] = ch.passed[1] = -1;
  ch.reach_valid = false;
  ch.timing = false;
  add_all_lanes(kKindReset, c, packet, 0, next_source++, t, t);
  count("channel_resets");
}

void Run::queue_reissue(Channel& ch, int c, uint32_t packet, int copy, Time t) {
  const Copy& standby = wire.copies[size_t(copy)];
  int entries = int(standby.decoded.entries.size());
  Reissue r;
  r.copy = copy;
  r.start = t;
  r.items = entries + 1;

  // context 2 of the channel decodes one reissue at a time
  Time beats = (standby.forwarded() + 3) / 4;
  r.release = std::max(t, ch.context_free) + kSlotReleaseBase + kSlotReleasePerBeat * beats;
  ch.context_free = r.release;

  // Credits are granted to the channels in turn, so every entry of another
  // channel's reissue open beside this one can take one grant ahead of this
  // one's entries, and this one's entries can do the same to the other
  // channels' checks.
  OpenReissue open;
  open.channel = c;
  open.packet = packet;
  open.copy = copy;
  open.entries = entries;
  open.start = t;
  open.slot = ch.reissue_slots.size();
  open.from = std::max(t, ch.check_free);
  open.release = r.release;
  std::set<int> sharing;
  for (const OpenReissue& other : open_reissues)
    if (other.channel != c && other.end > t) sharing.insert(other.channel);
  open.others = int(sharing.size());
  for (int other = 0; other < kChannels; ++other)
    if (other != c) channel[other].widenings.push_back({t, entries, 0, int(open_reissues.size())});

  ch.reissue[packet] = r;
  ch.reissue_slots.push_back(r);
  open_reissues.push_back(open);
  settle_windows();
  r.end = ch.reissue[packet].end;
  count("reissues");

  // The release bound holds only while the checker's reissue ring stays open,
  // so every item not yet checked is counted up to its window's end.
  int waiting = 0;
  for (const Reissue& queued : ch.reissue_slots) waiting += queued.end > t ? queued.items : 0;
  long& peak = out.counts["reissue_ring_peak"];
  peak = std::max(peak, long(waiting));
  if (waiting >= kReissueRingOpen)
    reject("channel " + std::to_string(c) + ": " + std::to_string(waiting) +
           " reissued entries and ends may wait in the checker's ring at " + format_time(t) +
           ", which closes at " + std::to_string(kReissueRingOpen));
  commit(ch, c, packet, t);
  push(p.reissue_late ? r.end : r.start, kReissue, c, packet, ch.epoch);
}

// A live entry checked inside the window of a reissue of its channel that
// carries its instrument may go before or after the reissued entries, so
// the gap and late flags of both can depend on that order.
void Run::free_check_order() {
  for (const OpenReissue& open : open_reissues) {
    if (!open.checked) continue;
    std::set<uint32_t> carried;
    for (const DecodedEntry& entry : wire.copies[size_t(open.copy)].decoded.entries)
      carried.insert(entry.instrument);
    std::set<uint32_t> met;
    for (const LiveCheck& live : live_checks) {
      if (live.channel != open.channel || live.time < open.start || live.time > open.end) continue;
      if (!carried.count(live.instrument)) continue;
      out.records[live.record].order_free = true;
      met.insert(live.instrument);
    }
    for (size_t index : open.records)
      if (met.count(out.records[index].envelope.data(0))) out.records[index].order_free = true;
  }
}

// A channel's reissues are checked one after another, and each window is
// walked entry by entry. A step takes the quiet figure where the load is
// surely quiet from one loaded entry time before it to its end, and the
// loaded figure elsewhere. A widening is charged once, to the first window
// of its channel in progress at its time or opened while its source
// reissue was still open. No entry is checked before context 2 has decoded
// it, and on a loaded link the last one can then wait a turn of the single
// credit for every other channel with a reissue open. The edge in force
// never moves earlier, and the windows are walked again until no edge
// moves, because a source's edge can move after the walk that read it.
void Run::settle_windows() {
  for (bool moved = true; moved;) moved = walk_windows();
}

bool Run::walk_windows() {
  bool moved = false;
  auto step = [&](Time t, Time quiet, Time loaded, bool& all_quiet) {
    bool calm = surely_quiet(spans, t - kQuietLookback, t + quiet);
    all_quiet &= calm;
    return t + (calm ? quiet : loaded);
  };
  for (int c = 0; c < kChannels; ++c) {
    Channel& ch = channel[c];
    std::vector<int> left;
    for (const Widening& w : ch.widenings) left.push_back(w.source < 0 ? 1 : w.entries);
    Time previous = 0;
    for (OpenReissue& open : open_reissues) {
      if (open.channel != c) continue;
      bool all_quiet = true;
      Time t = step(std::max(open.from, previous), kReissueBase, kReissueBaseLoaded, all_quiet);
      long steps = open.entries;
      int turns[kChannels] = {};
      bool floored = false;
      for (;;) {
        for (size_t k = 0; k < ch.widenings.size(); ++k) {
          const Widening& w = ch.widenings[k];
          if (!left[k] || w.time >= t) continue;
          if (w.source < 0) {
            if (w.time < open.start) continue;
            left[k] = 0;
            t += w.pause;
            continue;
          }
          const OpenReissue& source = open_reissues[size_t(w.source)];
          if (w.time < open.start && source.end <= open.start) continue;
          // in turn, so at most one grant of each other channel per entry
          int room = open.entries + 1 - turns[source.channel];
          int taken = std::min(left[k], room);
          if (taken <= 0) continue;
          left[k] -= taken;
          turns[source.channel] += taken;
          steps += taken;
        }
        if (steps > 0) {
          t = step(t, kReissuePerEntry, kReissuePerEntryLoaded, all_quiet);
          --steps;
          continue;
        }
        if (floored) break;
        floored = true;
        bool floor_quiet = true;
        Time floor = step(open.release, kReissueBase, kReissueBase + kReissuePerEntryLoaded * open.others,
                          floor_quiet);
        if (floor <= t) break;
        all_quiet &= floor_quiet;
        t = floor;
      }
      open.quiet = all_quiet;
      Time end = std::max(open.end, t);
      previous = end;
      ch.check_free = std::max(ch.check_free, end);
      if (end == open.end) continue;
      moved = true;
      open.end = end;
      ch.reissue_slots[open.slot].end = end;
      if (!open.checked) {
        auto queued = ch.reissue.find(open.packet);
        if (queued != ch.reissue.end()) queued->second.end = end;
        continue;
      }
      for (size_t index : open.records) out.records[index].time_high = end;
    }
  }
  return moved;
}

void Run::count_loaded() {
  for (const OpenReissue& open : open_reissues)
    if (!open.quiet) count("reissues_loaded");
}

// Clearing a line bit takes the line down at once, so a copy in flight on it
// ends with status 2 like a copy on a line that died.
void Run::on_enables(const Event& e) {
  const EnableSpec& spec = s.enables[size_t(e.a)];
  for (int side = 0; side < 2; ++side) {
    int line = 2 * spec.channel + side;
    bool on = (spec.value >> side) & 1;
    bool cleared = enabled[line] && !on;
    enabled[line] = on;
    if (cleared) cut_line(line, e.time);
  }
  evaluate(spec.channel, e.time);
}

void Run::on_reissue(const Event& e) {
  Channel& ch = channel[e.a];
  if (e.epoch != ch.epoch) return;
  uint32_t packet = uint32_t(e.b);
  auto found = ch.reissue.find(packet);
  if (found == ch.reissue.end()) return;
  Reissue info = found->second;
  if (p.reissue_late && info.end > e.time) {
    push(info.end, kReissue, e.a, e.b, e.epoch);
    return;
  }
  ch.reissue.erase(found);
  OpenReissue* open = nullptr;
  for (OpenReissue& o : open_reissues)
    if (o.channel == e.a && o.packet == packet && !o.checked) open = &o;
  if (open) open->checked = true;
  apply_restores(ch, kNever);
  const Copy& copy = wire.copies[size_t(info.copy)];
  uint32_t source = next_source++;
  for (size_t index : ch.retracts[packet]) out.records[index].follow = source;
  ch.retracts.erase(packet);

  for (const DecodedEntry& entry : copy.decoded.entries) {
    poison_check(copy.channel, entry.instrument, info.start, "reissued");
    Verdict v = table.lookup(entry.instrument, entry.seq, copy.channel, true, nullptr);
    count(std::string("verdict_") + verdict_name(v));
    if (v > kDeliverLate) continue;
    Record r;
    r.lane = steer(copy.channel, entry.instrument);
    r.source = source;
    r.index = uint32_t(entry.index) + 1;
    r.time_low = info.start;
    r.time_high = info.end;
    r.optional = inside(table_windows, info.start) || inside(table_windows, info.end);
    receive_window(r, copy);
    int flags = verdict_flags(v) | kFlagReissue | (copy.side ? kFlagLineB : 0);
    r.envelope = data_envelope(copy.channel, r.lane, packet, entry, flags);
    size_t index = add(r);
    if (open) open->records.push_back(index);
  }
}

void Run::start_timer(Channel& ch, int c, Time t) {
  if (ch.timing && ch.timer_packet == ch.expected) return;
  ch.timing = true;
  ch.timer_packet = ch.expected;
  ch.timer_start = t;
  push(t + s.timeout[c], kTimer, c, 0, ch.epoch);
}

bool Run::timer_expired(const Channel& ch, int c, Time t) const {
  return ch.timing && ch.timer_packet == ch.expected && t >= ch.timer_start + s.timeout[c];
}

// A live header at E + 63 or E + 64 fills the window, so E moves on before
// that copy ends and its pass cannot restart the numbering.
void Run::note_reach(const Event& e) {
  const Copy& copy = wire.copies[size_t(e.a)];
  Channel& ch = channel[copy.channel];
  if (!ch.synced || state[size_t(e.a)] == kIgnored) return;
  uint32_t ahead = copy.header_seq - ch.expected;
  if (ahead != kWindow - 1 && ahead != kWindow) return;
  ch.reach_valid = true;
  ch.reach = copy.header_seq;
  evaluate(copy.channel, e.time);
}

// The scan of the expected packet E, in the order of the arbiter datasheet.
// It stops at the first packet that must wait, so gaps and reissues are
// declared in packet order, and consecutive gaps found together form one
// event.
void Run::evaluate(int c, Time t) {
  Channel& ch = channel[c];
  if (!ch.synced) return;
  uint32_t run_first = 0;
  uint32_t run_count = 0;
  auto flush = [&]() {
    if (!run_count) return;
    add_all_lanes(kKindGap, c, run_first, run_count, next_source++, t, t);
    count("packet_gaps");
    count("packets_missing", long(run_count));
    run_count = 0;
  };
  for (int guard = 0;; ++guard) {
    if (guard > 4 * int(kWindow)) reject("gap detection ran past the window");
    uint32_t e = ch.expected;
    if (ch.settled.count(e)) {
      ch.settled.erase(e);
      ++ch.expected;
      continue;
    }
    bool in_flight = (ch.flying[0] && ch.flight[0].packet == e) ||
                     (ch.flying[1] && ch.flight[1].packet == e);
    auto sb = ch.standby.find(e);
    if (in_flight || (sb != ch.standby.end() && !sb->second.ended)) break;
    // E + 63 settled means that the next pass would leave the window, so E
    // is released as if its timer had run out
    uint32_t reach_ahead = ch.reach - e;
    bool full = ch.settled.count(e + kWindow - 1) > 0 ||
                (ch.reach_valid && (reach_ahead == kWindow - 1 || reach_ahead == kWindow));
    if (sb != ch.standby.end()) {
      int other = 1 - sb->second.side;
      bool expired = timer_expired(ch, c, t) || full;
      bool overtaken = sb->second.own_good;
      bool passed = ch.passed[other] >= int64_t(e);
      bool failed = ch.last_failed[other] == int64_t(e);
      if (passed || !up(c, other) || failed || overtaken || expired) {
        if (expired) count(full ? "window_releases" : "timeouts");
        if (overtaken) count("overtaken_releases");
        // The held copy is the only good copy of E, so its line's
        // demotion ends whatever the other line is doing
        if (ch.demoted[sb->second.side]) {
          ch.demoted[sb->second.side] = false;
          count("release_promotions");
        }
        flush();
        int copy = sb->second.copy;
        ch.standby.erase(sb);
        queue_reissue(ch, c, e, copy, t);
        continue;
      }
      start_timer(ch, c, t);
      break;
    }
    bool passed[2] = {ch.passed[0] >= int64_t(e), ch.passed[1] >= int64_t(e)};
    if (passed[0] != passed[1]) {
      int silent = passed[0] ? 1 : 0;
      bool expired = timer_expired(ch, c, t);
      if (!up(c, silent) || expired || full) {
        if (expired) count("timeouts");
        else if (full) count("window_releases");
        passed[silent] = true;
      } else {
        start_timer(ch, c, t);
      }
    }
    if (full && !passed[0] && !passed[1]) {
      count("window_releases");
      passed[0] = passed[1] = true;
    }
    if (!passed[0] || !passed[1]) break;
    if (run_count && run_first + run_count != e) flush();
    if (!run_count) run_first = e;
    ++run_count;
    ++ch.expected;
  }
  flush();
}

// ============================================================================
// Resets
// ============================================================================

void Run::cut_line(int line, Time t) {
  for (const Copy& copy : wire.copies) {
    int current = state[size_t(copy.id)];
    if (copy.line != line || (current != kFirst && current != kStandby && current != kDiscarded))
      continue;
    if (copy.end_time() + shift(copy) <= t) continue;
    cut[size_t(copy.id)] = t;
    finish_copy(copy.id, t, 2);
  }
}

// A decode_clk reset clears the arbiters and checkers with the lines' receive
// sides, so every copy in flight is lost.
void Run::restart_channels() {
  for (int c = 0; c < kChannels; ++c) {
    Channel fresh;
    fresh.epoch = channel[c].epoch + 1;
    channel[c] = fresh;
  }
  count_loaded();
  open_reissues.clear();
  for (const Copy& copy : wire.copies) {
    int& current = state[size_t(copy.id)];
    if (current == kFirst || current == kStandby || current == kDiscarded) current = kIgnored;
  }
}

// A sys_clk reset clears the checkers but not the arbiters, which are in
// decode_clk. The numbering, standby copies and demotions stay, and no
// channel reset event follows. The checkers forget their marks and the copies
// in flight, and the restores not yet made are lost, so the words they would
// have restored are not known.
void Run::reset_checkers(Time t) {
  for (int c = 0; c < kChannels; ++c) {
    Channel& ch = channel[c];
    apply_restores(ch, t);
    ch.have_mark = false;
    for (int side = 0; side < 2; ++side) {
      ch.fading[side] = false;
      if (!ch.flying[side]) continue;
      Flight& f = ch.flight[side];
      f.orphan = true;
      f.keyed = false;
      f.log.clear();
      f.lanes.clear();
      f.firm_lanes.clear();
    }
    for (const Restore& restore : ch.restores) {
      Time& poison = poisoned[{c, restore.entry.instrument}];
      poison = std::max(poison, t);
    }
    ch.restores.clear();
  }
}

void Run::on_reset(const Event& e, bool start) {
  const ResetSpec& reset = s.resets[size_t(e.a)];
  if (reset.domain < kLines) {
    int line = reset.domain;
    line_reset[line] = start;
    if (start) {
      cut_line(line, e.time);
    } else {
      accept_from[line] = e.time + kTableRefresh;
    }
    evaluate(line / 2, e.time);
    return;
  }
  if (reset.domain == kDomainDecode) {
    decode_reset = start;
    for (int line = 0; line < kLines; ++line) {
      accept_from[line] = start ? kNever : e.time + kTableRefresh;
      enabled[line] = true;
    }
    if (start) restart_channels();
    return;
  }
  if (reset.domain == kDomainSys && start) {
    for (int line = 0; line < kLines; ++line) accept_from[line] = kNever;
    reset_checkers(e.time);
  }
}

// Lanes that may fill up while the link is down: the data envelopes decided
// from the drop until the replay ends are counted against the lane quota and
// the pool's data limit.
void Run::mark_link_drops() {
  std::vector<std::pair<Time, Time>> outages_of_link;
  for (const auto& drop : s.link_drops)
    outages_of_link.push_back({drop.first, drop.first + drop.second + kLinkRestart + 31000});
  for (const RetrainSpec& retrain : s.retrains)
    outages_of_link.push_back({retrain.time, retrain.time + 2 * kRequestTime + kGuardRegister +
                                                 retrain.frames * kLinkFrame + kAckRound + 31000});
  for (const auto& outage : outages_of_link) {
    Time low = outage.first;
    Time high = outage.second;
    long lane_count[kLanes] = {};
    long total = 0;
    for (const Record& r : out.records)
      if (r.envelope.kind() == kKindData && r.time_low >= low && r.time_low <= high) {
        ++lane_count[r.lane];
        ++total;
      }
    for (int lane = 0; lane < kLanes; ++lane)
      if (lane_count[lane] &&
          (lane_count[lane] + kLaneCap > s.quota[lane] || total + 2 * kLaneCap > kPoolDataLimit))
        out.drops_possible[lane] = true;
  }
}

Prediction Run::go() {
  state.assign(wire.copies.size(), kPending);
  cut.assign(wire.copies.size(), kNever);
  for (const auto& entry : s.instruments) {
    if (entry.first >= kTableSize) continue;
    TableWord& w = table.at(entry.first);
    w.owner = entry.second.owner;
    w.subscribed = entry.second.subscribed;
  }

  for (const ResetSpec& reset : s.resets) {
    ResetTiming timing = reset_timing(s, reset);
    Time low = reset.start - kResetMargin;
    if (reset.domain == kDomainDecode || reset.domain == kDomainSys)
      table_windows.push_back({low, timing.done + kGuardRegister + kGuardLine});
    if (reset.domain == kDomainLink) {
      link_windows.push_back({low, timing.sync + kGuardRegister});
      exempt_windows.push_back({reset.start - 1000, timing.sync + kLinkDrain});
    }
    if (reset.domain < kLines)
      cut_windows[reset.domain].push_back({reset.start - kGuardRegister - kGuardLine,
                                           reset.start + kGuardRegister + kGuardLine});
    if (reset.domain == kDomainSys) time_resets.push_back(reset.start);
  }
  for (const EnableSpec& spec : s.enables)
    for (int side = 0; side < 2; ++side)
      if (!((spec.value >> side) & 1))
        cut_windows[2 * spec.channel + side].push_back(
            {spec.time - kGuardRegister - kGuardLine, spec.time + kGuardRegister + kGuardLine});
  for (auto& drop : s.link_drops)
    exempt_windows.push_back({drop.first - 1000, drop.first + drop.second + kLinkDrain});
  for (const RetrainSpec& retrain : s.retrains)
    exempt_windows.push_back({retrain.time - 1000, retrain.time + 2 * kRequestTime + kGuardRegister +
                                                       retrain.frames * kLinkFrame + kAckRound + kLinkDrain});
  for (auto& silence : s.silences)
    if (silence.second >= kSilenceNoRetrain)
      exempt_windows.push_back({silence.first - 1000, silence.first + silence.second + kLinkDrain});
  for (const ReaderSpec& reader : s.readers)
    if (reader.period != 0 || reader.report > s.ring[reader.lane] / 2)
      out.drops_possible[reader.lane] = true;

  // frames must not reach the filter while its receive table is uncertain
  for (const ResetSpec& reset : s.resets) {
    ResetTiming timing = reset_timing(s, reset);
    std::vector<Window> uncertain;
    if (reset.domain < kLines || reset.domain == kDomainDecode) {
      uncertain.push_back({timing.done - kGuardRegister, timing.done + kTableRefresh + kGuardRegister});
    } else if (reset.domain == kDomainSys) {
      // Between the write and the first group write the tables are surely
      // clear, so frames there are predicted as filtered out.
      uncertain.push_back({reset.start - kGuardRegister, reset.start + kRequestTime + kGuardRegister});
      uncertain.push_back({timing.ready + kGroupRewrite - kGuardRegister, timing.sync + kGuardRegister});
    } else {
      continue;
    }
    for (const Copy& copy : wire.copies) {
      bool affected = reset.domain >= kLines || copy.line == reset.domain;
      for (const Window& w : uncertain)
        if (affected && copy.header_time() > w.low && copy.header_time() < w.high)
          reject("line " + std::to_string(copy.line) + ": frame at " + format_time(copy.start) +
                 " reaches the filter while its table is restored after a reset");
    }
  }

  for (const Copy& copy : wire.copies) {
    if (!copy.accepted || !copy.is_packet()) {
      state[size_t(copy.id)] = kIgnored;
      continue;
    }
    Time d = shift(copy);
    push(copy.header_time() + d, kHeader, copy.id);
    for (size_t k = 0; k < copy.decoded.entries.size(); ++k) {
      const DecodedEntry& entry = copy.decoded.entries[k];
      if (entry.offset + 8 > copy.forwarded()) break;
      push(copy.beat_done(entry.offset + 7) + d, kKey, copy.id, int64_t(k));
    }
    push(copy.end_time() + d, kCopyEnd, copy.id);
  }
  for (const DeadSpec& dead : s.dead) {
    Time d = dead.line % 2 ? p.line_b_shift : 0;
    push(dead.down + d, kLineDown, dead.line);
    if (dead.up >= 0) push(dead.up + d, kLineUp, dead.line);
  }
  for (size_t k = 0; k < s.subscriptions.size(); ++k)
    push(s.subscriptions[k].time + p.register_shift, kRegister, int(k));
  for (size_t k = 0; k < s.enables.size(); ++k)
    push(s.enables[k].time + p.register_shift, kEnables, int(k));
  for (size_t k = 0; k < s.resets.size(); ++k) {
    const ResetSpec& reset = s.resets[k];
    ResetTiming timing = reset_timing(s, reset);
    Time at = reset.start + p.register_shift;
    push(at, kResetStart, int(k));
    push(timing.done + p.register_shift, kResetEnd, int(k));
    if (reset.domain == kDomainSys)
      for (int line = 0; line < kLines; ++line)
        push(timing.sync + p.register_shift, kAccept, line);
  }

  while (!queue.empty()) {
    Event e = queue.top();
    queue.pop();
    switch (e.type) {
      case kHeader:
        on_header(e);
        note_reach(e);
        break;
      case kKey: on_key(e); break;
      case kCopyEnd: on_end(e); break;
      case kLineDown:
        phy_up[e.a] = false;
        evaluate(e.a / 2, e.time);
        break;
      case kLineUp: phy_up[e.a] = true; break;
      case kRegister: {
        const SubscriptionSpec& sub = s.subscriptions[size_t(e.a)];
        if (sub.instrument < kTableSize) table.at(sub.instrument).subscribed = sub.subscribe;
        break;
      }
      case kResetStart: on_reset(e, true); break;
      case kResetEnd: on_reset(e, false); break;
      case kAccept: accept_from[e.a] = e.time; break;
      case kTimer:
        if (e.epoch == channel[e.a].epoch) evaluate(e.a, e.time);
        break;
      case kReissue: on_reissue(e); break;
      case kEnables: on_enables(e); break;
    }
  }

  count_loaded();
  free_check_order();
  mark_link_drops();
  apply_event_limits();

  // Lane resets discard what the lane holds without a count, and its
  // envelopes are exempt until the bridge reports the new count.
  for (size_t k = 0; k < s.lane_resets.size(); ++k) {
    int lane = s.lane_resets[k].first;
    Time at = s.lane_resets[k].second;
    Time from = kNever;
    for (size_t j = 0; j < k; ++j)
      if (s.lane_resets[j].first == lane) from = s.lane_resets[j].second + kGuardRegister + kRequestTime;
    for (Record& r : out.records) {
      if (r.lane != lane) continue;
      bool after_earlier = from == kNever || r.time_low >= from;
      if (after_earlier && r.time_low < at + kGuardRegister + kRequestTime) r.optional = true;
      if (r.time_low >= at - kGuardRegister &&
          r.time_low < at + kGuardRegister + kRequestTime + kLaneResetSettle)
        r.last_byte = 0;
    }
  }

  for (Record& r : out.records) {
    if (r.time_high > s.end - 10000)
      reject("lane " + std::to_string(r.lane) + " expects an envelope at " +
             format_time(r.time_high) + ", too close to the end of the scenario");
    if (out.drops_possible[r.lane]) r.last_byte = 0;
  }
  std::stable_sort(out.records.begin(), out.records.end(), [](const Record& a, const Record& b) {
    if (a.lane != b.lane) return a.lane < b.lane;
    if (a.time_low != b.time_low) return a.time_low < b.time_low;
    if (a.source != b.source) return a.source < b.source;
    return a.index < b.index;
  });
  return out;
}

// ============================================================================
// Event reserve
// ============================================================================

// Windows in which the link takes no frame, so events stay held. A
// retraining by LINK_CONTROL starts with its write and lasts its training
// frames and an acknowledgement round. A link drop or a long return silence
// retrains after the card's silence timeout and until the bridge answers.
void Run::collect_outages() {
  outages.clear();
  for (const RetrainSpec& retrain : s.retrains) {
    Time start_high = retrain.time + 2 * kRequestTime + kGuardRegister;
    Time end_low = retrain.time + retrain.frames * kLinkFrame;
    Time end_high = start_high + retrain.frames * kLinkFrame + kAckRound;
    outages.push_back({start_high, end_low, retrain.time - kEventSettle, end_high, end_low,
                       end_high + kReplayAll + kEventSettle});
  }
  std::vector<std::pair<Time, Time>> silent;
  for (const auto& drop : s.link_drops) silent.push_back(drop);
  for (const auto& silence : s.silences)
    if (silence.second >= kSilenceNoRetrain) silent.push_back(silence);
  for (const auto& quiet : silent) {
    Time end = quiet.first + quiet.second;
    Time release_high = end + kLinkRestart + kReplayAll + kEventSettle;
    Time sure_low = quiet.first + kSilenceTimeout + kEventSettle;
    if (sure_low < end)
      outages.push_back({sure_low, end, quiet.first - kEventSettle, end + kLinkRestart, end, release_high});
    else
      outages.push_back({kNever, kNever, quiet.first - kEventSettle, end + kLinkRestart, end, release_high});
  }
  for (const ResetSpec& reset : s.resets)
    if (reset.domain == kDomainLink) {
      ResetTiming timing = reset_timing(s, reset);
      outages.push_back({kNever, kNever, reset.start - kResetMargin, timing.sync + kLinkRestart,
                         reset.start, timing.sync + kLinkRestart + kReplayAll + kEventSettle});
    }
}

// Host room of a lane while events arrive. The model follows it only for a
// lane whose reader stops after reading at once: the bridge then reports the
// lane's count at the stop, and the lane has no room once a ring size more
// has been sent. Any other case is unknown.
Run::Room Run::room_at(int lane, Time low, Time high, int peers) const {
  std::vector<const ReaderSpec*> specs;
  for (const ReaderSpec& r : s.readers)
    if (r.lane == lane) specs.push_back(&r);
  std::stable_sort(specs.begin(), specs.end(),
                   [](const ReaderSpec* a, const ReaderSpec* b) { return a->time < b->time; });
  static const ReaderSpec at_once;
  auto in_effect = [&](Time t) {
    int index = -1;
    for (size_t k = 0; k < specs.size(); ++k)
      if (specs[k]->time <= t) index = int(k);
    return index;
  };
  int index = in_effect(low);
  if (in_effect(high) != index) return kRoomUnknown;
  const ReaderSpec& spec = index < 0 ? at_once : *specs[size_t(index)];
  const ReaderSpec& before = index <= 0 ? at_once : *specs[size_t(index) - 1];
  if (spec.period > 0) return kRoomUnknown;
  if (spec.period == 0) {
    if (index >= 0 && before.period != 0 && low < spec.time + kPositionDelay) return kRoomUnknown;
    return kRoomFree;
  }
  if (before.period != 0) return kRoomUnknown;
  Time stop = spec.time;
  for (const auto& reset : s.lane_resets)
    if (reset.first == lane && reset.second >= stop - kGuardRegister && reset.second <= high)
      return kRoomUnknown;
  for (const Outage& o : outages)
    if (o.maybe_high >= stop - kRoomSettle && o.maybe_low <= high) return kRoomUnknown;

  // count reported at the stop, then frames sent since
  long read_sure = 0, read_maybe = 0;
  for (const Fill& f : fills[lane]) {
    read_sure += f.sure && f.high + kRoomSettle <= stop;
    read_maybe += f.low <= stop;
  }
  if (read_sure != read_maybe) return kRoomUnknown;
  long position = read_sure / before.report * before.report;
  long sent_sure = 0, sent_maybe = peers;
  for (const Fill& f : fills[lane]) {
    sent_sure += f.sure && f.high + kRoomSettle <= low;
    sent_maybe += f.low <= high;
  }
  long limit = position + s.ring[lane];
  if (sent_sure >= limit) return kRoomNone;
  if (sent_maybe < limit) return kRoomFree;
  return kRoomUnknown;
}

// When a lane can free an event word: at once after the event with the link
// up, after an outage, or once a lane without room gets a reader again.
Run::Hold Run::lane_hold(int lane, Time low, Time high, Room room) const {
  Hold hold{low, high + kEventSettle};
  for (const Outage& o : outages) {
    if (low >= o.sure_low && high <= o.sure_high) {
      hold.low = std::max(hold.low, o.release_low);
      hold.high = std::max(hold.high, o.release_high);
    } else if (high >= o.maybe_low && low <= o.maybe_high) {
      hold.high = std::max(hold.high, o.release_high);
    }
  }
  if (room == kRoomFree) return hold;
  Time resume = kNever;
  for (const ReaderSpec& r : s.readers)
    if (r.lane == lane && r.period == 0 && r.time > high && r.time < resume) resume = r.time;
  Time reset = kNever;
  for (const auto& lane_reset : s.lane_resets)
    if (lane_reset.first == lane && lane_reset.second > high && lane_reset.second < reset)
      reset = lane_reset.second;
  Time freed = resume == kNever ? kNever : resume + kPositionDelay + kEventSettle;
  if (reset != kNever) freed = std::min(freed, reset + kGuardRegister + kLaneResetSettle);
  if (room == kRoomNone) hold.low = std::max(hold.low, std::min(resume, reset));
  hold.high = std::max(hold.high, freed);
  return hold;
}

// The 32 event words and the limit of 16 for lanes without host room
// (ring manager datasheet, events). Events that may reach the ring manager
// in either order are tried in every order, at the fewest and at the most
// words that can still be held. A lane that receives such an event in some
// orders only gets it as optional, and the number of events that each lane
// counts as dropped must be the same in every order.
void Run::apply_event_limits() {
  collect_outages();
  for (int lane = 0; lane < kLanes; ++lane) fills[lane].clear();
  struct Pending {
    std::vector<size_t> records;
    Time low = 0;
    Time high = 0;
    bool uncertain = false;
  };
  std::map<std::pair<int, uint32_t>, Pending> by_event;
  for (size_t k = 0; k < out.records.size(); ++k) {
    const Record& r = out.records[k];
    if (r.envelope.kind() == kKindData) {
      fills[r.lane].push_back({r.time_low, r.time_high, !r.optional});
      continue;
    }
    Pending& e = by_event[{r.envelope.kind(), r.source}];
    if (e.records.empty()) {
      e.low = r.time_low;
      e.high = r.time_high;
    }
    e.records.push_back(k);
    e.uncertain |= r.optional;
  }
  std::vector<Pending> events;
  for (auto& entry : by_event) events.push_back(entry.second);
  std::stable_sort(events.begin(), events.end(),
                   [](const Pending& a, const Pending& b) { return a.low < b.low; });

  std::vector<Hold> words;
  std::vector<bool> removed(out.records.size(), false);
  size_t next = 0;
  while (next < events.size()) {
    size_t end = next + 1;
    while (end < events.size() && events[end].low < events[end - 1].high + kEventOrder) ++end;
    Time low = events[next].low, high = events[next].high;
    for (size_t k = next; k < end; ++k) high = std::max(high, events[k].high);

    long sure = 0, most = 0;
    for (const Hold& w : words) {
      sure += w.low > high;
      most += w.high > low;
    }
    std::vector<size_t> decided;
    for (size_t k = next; k < end; ++k) {
      if (events[k].uncertain) ++most;
      else decided.push_back(k);
    }
    if (decided.size() > 6)
      reject("more than six events within " + format_time(kEventOrder) + " at " + format_time(low));

    // room of every lane of every event, with the other events of the group
    // as possible frames of its lane
    std::map<std::pair<size_t, int>, Room> room;
    for (size_t k : decided)
      for (size_t index : events[k].records) {
        int lane = out.records[index].lane;
        int peers = 0;
        for (size_t j = next; j < end; ++j)
          if (j != k)
            for (size_t other : events[j].records) peers += out.records[other].lane == lane;
        room[{k, lane}] = room_at(lane, events[k].low, events[k].high, peers);
      }

    std::map<std::pair<size_t, int>, Hold> lane_holds;
    for (const auto& entry : room) {
      const Pending& e = events[entry.first.first];
      lane_holds[entry.first] = lane_hold(entry.first.second, e.low, e.high, entry.second);
    }

    // every order, at both counts
    std::vector<size_t> order = decided;
    std::vector<Time> lows, highs;
    std::map<std::pair<size_t, int>, int> delivered;
    int runs = 0;
    std::vector<int> lane_drops_first;
    int allocations_first = -1;
    std::vector<long> bases = {sure};
    if (most != sure) bases.push_back(most);
    for (long base : bases) {
      std::sort(order.begin(), order.end());
      do {
        ++runs;
        long held = base;
        std::vector<int> lane_drops(kLanes, 0);
        int allocations = 0;
        std::vector<Time> run_lows, run_highs;
        for (size_t k : order) {
          int taken = 0;
          std::vector<int> lanes_taking;
          for (size_t index : events[k].records) {
            int lane = out.records[index].lane;
            bool takes = held < kEventWords;
            if (takes && held >= kStoppedEvents) {
              Room r = room[{k, lane}];
              if (r == kRoomUnknown)
                reject("event at " + format_time(events[k].low) + " meets the limit of " +
                       std::to_string(kStoppedEvents) + " held events in lane " +
                       std::to_string(lane) + ", whose host room is not known");
              takes = r == kRoomFree;
            }
            if (takes) {
              ++taken;
              lanes_taking.push_back(lane);
            } else {
              ++lane_drops[size_t(lane)];
            }
          }
          if (taken > 0) {
            ++held;
            ++allocations;
            Hold word{events[k].low, events[k].high + kEventSettle};
            for (int lane : lanes_taking) {
              ++delivered[{k, lane}];
              word.low = std::max(word.low, lane_holds[{k, lane}].low);
              word.high = std::max(word.high, lane_holds[{k, lane}].high);
            }
            run_lows.push_back(word.low);
            run_highs.push_back(word.high);
          }
        }
        // the words held after the group, at their earliest and latest release
        std::sort(run_lows.rbegin(), run_lows.rend());
        std::sort(run_highs.rbegin(), run_highs.rend());
        if (lows.empty()) {
          lows = run_lows;
          highs = run_highs;
        } else if (run_lows.size() == lows.size()) {
          for (size_t n = 0; n < lows.size(); ++n) {
            lows[n] = std::min(lows[n], run_lows[n]);
            highs[n] = std::max(highs[n], run_highs[n]);
          }
        }
        if (lane_drops_first.empty()) {
          lane_drops_first = lane_drops;
          allocations_first = allocations;
        } else if (lane_drops != lane_drops_first || allocations != allocations_first) {
          reject("events at " + format_time(low) + " are dropped or held depending on their order");
        }
      } while (std::next_permutation(order.begin(), order.end()));
    }

    // outcome in each lane and the counted drops
    for (size_t k : decided) {
      for (size_t index : events[k].records) {
        Record& r = out.records[index];
        int got = delivered[{k, r.lane}];
        if (got == runs) {
          fills[r.lane].push_back({r.time_low, r.time_high, true});
        } else if (got == 0) {
          removed[index] = true;
        } else {
          r.optional = true;
          r.last_byte = 0;
          fills[r.lane].push_back({r.time_low, r.time_high, false});
        }
      }
    }
    for (size_t n = 0; n < lows.size(); ++n) words.push_back({lows[n], highs[n]});
    for (int lane = 0; lane < kLanes && !lane_drops_first.empty(); ++lane)
      for (int n = 0; n < lane_drops_first[size_t(lane)]; ++n) {
        out.event_drops.push_back({lane, high});
        count("event_drops");
      }
    for (size_t k = next; k < end; ++k) {
      if (!events[k].uncertain) continue;
      Time free_high = events[k].high + kEventSettle;
      for (size_t index : events[k].records) {
        const Record& r = out.records[index];
        Room lane_room = room_at(r.lane, events[k].low, events[k].high, 0);
        free_high = std::max(free_high, lane_hold(r.lane, events[k].low, events[k].high, lane_room).high);
        fills[r.lane].push_back({r.time_low, r.time_high, false});
      }
      words.push_back({low - 1, free_high});
    }
    next = end;
  }

  std::vector<Record> kept;
  for (size_t k = 0; k < out.records.size(); ++k)
    if (!removed[k]) kept.push_back(out.records[k]);
  out.records.swap(kept);
}

// ============================================================================
// Perturbation check
// ============================================================================

std::string canonical(const Record& r, uint8_t mask = 0xFF) {
  const Envelope& e = r.envelope;
  std::ostringstream text;
  text << "lane " << r.lane << " kind " << e.kind() << " flags " << hex(e.flags() & r.flag_mask & mask)
       << " channel " << e.channel() << " packet " << e.packet() << " template "
       << e.template_id();
  if (e.kind() == kKindData)
    text << " instrument " << e.data(0) << " seq " << e.data(1) << " entry " << e.data(11);
  else
    text << " count " << e.data(0);
  for (int k = 2; k < 10; ++k) text << ' ' << hex(e.data(k));
  return text.str();
}

std::multiset<std::string> required(const Prediction& p) {
  std::multiset<std::string> set;
  for (const Record& r : p.records)
    if (!r.optional) set.insert(canonical(r));
  for (const EventDrop& d : p.event_drops) set.insert("lane " + std::to_string(d.lane) + " event dropped");
  return set;
}

constexpr uint8_t kOrderFlags = kFlagGap | kFlagLate;

// Required envelopes that differ between two runs are accepted when each is
// order-free in its own run and the two sides match without their gap and
// late flags. The envelopes concerned are returned without those flags.
bool order_only(const Prediction& a, const Prediction& b, std::multiset<std::string>* loosened) {
  auto differing = [](const Prediction& x, const Prediction& y, std::multiset<std::string>* free) {
    std::multiset<std::string> other = required(y);
    std::multiset<std::string> own;
    for (const Record& r : x.records) {
      if (r.optional) continue;
      std::string text = canonical(r);
      auto found = other.find(text);
      if (found != other.end()) {
        other.erase(found);
        continue;
      }
      if (!r.order_free) return false;
      free->insert(canonical(r, uint8_t(~kOrderFlags)));
    }
    for (const EventDrop& d : x.event_drops) {
      auto found = other.find("lane " + std::to_string(d.lane) + " event dropped");
      if (found == other.end()) return false;
      other.erase(found);
    }
    return true;
  };
  std::multiset<std::string> from_a, from_b;
  if (!differing(a, b, &from_a) || !differing(b, a, &from_b) || from_a != from_b) return false;
  loosened->insert(from_a.begin(), from_a.end());
  return true;
}

std::string describe(const Perturbation& p) {
  std::ostringstream text;
  text << "line B shifted " << p.line_b_shift << " ns, registers shifted " << p.register_shift
       << " ns, reissue " << (p.reissue_late ? "late" : "early");
  return text.str();
}

}  // namespace

// The live load follows the run's own live entries, so a first pass with
// every reissue at the quiet figure finds them, and the run is repeated on
// their load until no live entry is left out of it.
Prediction run_model(const Scenario& scenario, const Wire& wire, const Perturbation& p) {
  Run first(scenario, wire, p, nullptr);
  first.go();
  LoadWindows load = first.descriptors();
  for (int pass = 0; pass < 4; ++pass) {
    Run next(scenario, wire, p, &load);
    Prediction out = next.go();
    bool covered = true;
    for (const auto& entry : next.descriptors()) covered &= !load.insert(entry).second;
    if (covered) return out;
  }
  throw ScenarioError("the live entries change with the live load on every pass");
}

// The scenario is run at nominal timing and at the corners of every guard.
// A required envelope that differs between the runs means that the result
// depends on timing closer than a guard, and the scenario is rejected.
Prediction predict(const Scenario& scenario, const Wire& wire) {
  Prediction nominal = run_model(scenario, wire, Perturbation());
  std::multiset<std::string> reference = required(nominal);
  std::set<std::string> present;
  for (const Record& r : nominal.records) present.insert(canonical(r));

  const Time line_shifts[] = {-kGuardLine, -kGuardLine / 2, 0, kGuardLine / 2, kGuardLine};
  const Time register_shifts[] = {-kGuardRegister, 0, kGuardRegister};
  std::multiset<std::string> loosened;
  for (Time line : line_shifts)
    for (Time reg : register_shifts)
      for (int late = 0; late < 2; ++late) {
        Perturbation p{line, reg, late != 0};
        if (line == 0 && reg == 0 && !late) continue;
        Prediction other;
        try {
          other = run_model(scenario, wire, p);
        } catch (const ScenarioError& error) {
          throw ScenarioError(std::string(error.what()) + " (with " + describe(p) + ")");
        }
        std::multiset<std::string> set = required(other);
        if (set != reference && !order_only(nominal, other, &loosened)) {
          std::string detail;
          for (const std::string& k : reference)
            if (!set.count(k)) { detail = "missing " + k; break; }
          if (detail.empty())
            for (const std::string& k : set)
              if (!reference.count(k)) { detail = "extra " + k; break; }
          throw ScenarioError("result depends on timing within a guard (" + describe(p) +
                              "): " + detail);
        }
        for (const Record& r : other.records)
          if (r.optional && present.insert(canonical(r)).second) nominal.records.push_back(r);
      }
  for (Record& r : nominal.records)
    if (r.order_free && loosened.count(canonical(r, uint8_t(~kOrderFlags))))
      r.flag_mask = uint8_t(r.flag_mask & ~kOrderFlags);
  std::stable_sort(nominal.records.begin(), nominal.records.end(),
                   [](const Record& a, const Record& b) {
                     if (a.lane != b.lane) return a.lane < b.lane;
                     if (a.time_low != b.time_low) return a.time_low < b.time_low;
                     if (a.source != b.source) return a.source < b.source;
                     return a.index < b.index;
                   });
  return nominal;
}

}  // namespace refmodel
