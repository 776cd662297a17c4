// ============================================================================
// scenario.cpp  Scenario parser, feed generator and line streams
// ============================================================================
#include "scenario.h"

#include <algorithm>
#include <cmath>
#include <fstream>
#include <sstream>

namespace refmodel {

uint64_t mix64(uint64_t x) {
  x += 0x9E3779B97F4A7C15ull;
  x = (x ^ (x >> 30)) * 0xBF58476D1CE4E5B9ull;
  x = (x ^ (x >> 27)) * 0x94D049BB133111EBull;
  return x ^ (x >> 31);
}

namespace {

struct Random {
  uint64_t state;
  explicit Random(uint64_t seed) : state(mix64(seed)) {}
  uint64_t next() { return state = mix64(state); }
  uint8_t byte() { return uint8_t(next() >> 24); }
};

uint32_t make_ip(int a, int b, int c, int d) {
  return uint32_t(a) << 24 | uint32_t(b) << 16 | uint32_t(c) << 8 | uint32_t(d);
}

Time round_up(Time t) { return (t + kByteTime - 1) / kByteTime * kByteTime; }

}  // namespace

Scenario::Scenario() {
  for (int line = 0; line < kLines; ++line) {
    LineAddress& a = address[line];
    int channel = line / 2;
    int side = line % 2;
    uint8_t mac[6] = {0x02, 0x00, 0x00, 0x00, uint8_t(line), 0x01};
    std::copy(mac, mac + 6, a.source_mac);
    a.source_ip = make_ip(10, side + 1, channel, 1);
    a.group_ip = make_ip(239, side + 1, channel, 1);
    a.source_port = uint16_t(20000 + line);
    a.group_port = uint16_t(30000 + channel);
  }
  for (int lane = 0; lane < kLanes; ++lane) {
    ring[lane] = 256;
    quota[lane] = 1024;
  }
}

// ============================================================================
// Parser
// ============================================================================

namespace {

struct Parser {
  Scenario& s;
  std::string file;
  int line_number = 0;
  std::vector<std::string> tokens;
  size_t at = 0;
  uint32_t next_packet[kChannels] = {1, 1, 1};
  Time wire_next[kChannels] = {};
  std::map<std::pair<int, uint32_t>, uint32_t> next_seq;
  bool have_end = false;

  explicit Parser(Scenario& scenario) : s(scenario) {}

  [[noreturn]] void fail(const std::string& message) {
    throw ScenarioError(file + ":" + std::to_string(line_number) + ": " + message);
  }

  bool more() const { return at < tokens.size(); }

  std::string word() {
    if (!more()) fail("unexpected end of line");
    return tokens[at++];
  }

  bool accept(const char* text) {
    if (more() && tokens[at] == text) {
      ++at;
      return true;
    }
    return false;
  }

  void expect(const char* text) {
    if (!accept(text)) fail(std::string("expected '") + text + "'");
  }

  int64_t number_of(const std::string& text) {
    size_t used = 0;
    int64_t value = 0;
    try {
      value = std::stoll(text, &used, 0);
    } catch (...) {
      fail("bad number '" + text + "'");
    }
    if (used != text.size()) fail("bad number '" + text + "'");
    return value;
  }

  int64_t number() { return number_of(word()); }

  int64_t bounded(int64_t low, int64_t high, const char* what) {
    int64_t value = number();
    if (value < low || value > high) fail(std::string(what) + " out of range");
    return value;
  }

  Time time_of(const std::string& text) {
    size_t split = text.find_first_not_of("0123456789.-");
    std::string digits = text.substr(0, split);
    std::string unit = split == std::string::npos ? "ns" : text.substr(split);
    double scale = unit == "ns" ? 1 : unit == "us" ? 1e3 : unit == "ms" ? 1e6 : 0;
    if (scale == 0 || digits.empty()) fail("bad time '" + text + "'");
    double value = 0;
    try {
      value = std::stod(digits);
    } catch (...) {
      fail("bad time '" + text + "'");
    }
    return Time(std::llround(value * scale));
  }

  Time time() { return time_of(word()); }

  int channel() { return int(bounded(0, kChannels - 1, "channel")); }

  int side() {
    std::string text = word();
    if (text == "A") return 0;
    if (text == "B") return 1;
    fail("expected A or B");
  }

  int lane() { return int(bounded(0, kLanes - 1, "lane")); }

  std::vector<int> lanes() {
    std::vector<int> result;
    if (accept("all")) {
      for (int l = 0; l < kLanes; ++l) result.push_back(l);
    } else {
      result.push_back(lane());
    }
    return result;
  }

  void steer(int channel, uint32_t instrument, int lane) {
    auto key = std::make_pair(channel, instrument & kSteerMask);
    auto found = s.steering.find(key);
    if (found != s.steering.end() && found->second != lane)
      fail("instrument " + std::to_string(instrument) + " aliases a steering entry of another lane");
    s.steering[key] = lane;
  }

  void parse_line(const std::string& text);
  void parse_instruments();
  void parse_packet();
  void parse_traffic();
  void parse_fault();
  void parse_reset();
  void parse_message_head(const std::string& token, MessageSpec& message);
  void use_seq(int channel, uint32_t instrument, uint32_t seq);
};

void Parser::use_seq(int channel, uint32_t instrument, uint32_t seq) {
  uint32_t& next = next_seq[{channel, instrument}];
  if (next == 0) next = 1;
  if (seq >= next) next = seq + 1;
}

void Parser::parse_line(const std::string& text) {
  std::string body = text.substr(0, text.find('#'));
  std::istringstream in(body);
  tokens.clear();
  at = 0;
  for (std::string token; in >> token;) tokens.push_back(token);
  if (tokens.empty()) return;
  std::string key = word();

  if (key == "name") {
    s.name = word();
  } else if (key == "seed") {
    s.seed = uint64_t(number());
  } else if (key == "start") {
    s.start = time();
  } else if (key == "end") {
    s.end = time();
    have_end = true;
  } else if (key == "drift") {
    int c = channel();
    int d = side();
    s.drift_ppm[2 * c + d] = int(bounded(-200, 200, "drift"));
  } else if (key == "lag") {
    int c = channel();
    s.lag[c] = time();
  } else if (key == "timeout") {
    int c = channel();
    s.timeout[c] = time();
  } else if (key == "demote") {
    int c = channel();
    s.demote_run[c] = int(bounded(1, 255, "demotion run"));
  } else if (key == "group") {
    int c = channel();
    int d = side();
    std::string ip = word();
    int a, b, cc, dd;
    if (std::sscanf(ip.c_str(), "%d.%d.%d.%d", &a, &b, &cc, &dd) != 4) fail("bad address");
    s.address[2 * c + d].group_ip = make_ip(a, b, cc, dd);
    s.address[2 * c + d].group_port = uint16_t(bounded(1, 65535, "port"));
  } else if (key == "ring") {
    std::vector<int> which = lanes();
    int size = int(bounded(16, 65536, "ring size"));
    if (size & (size - 1)) fail("ring size must be a power of two");
    for (int l : which) s.ring[l] = size;
  } else if (key == "quota") {
    std::vector<int> which = lanes();
    int words = int(bounded(1, 2016, "quota"));
    for (int l : which) s.quota[l] = words;
  } else if (key == "reader") {
    std::vector<int> which = lanes();
    int64_t period = accept("stop") ? -1 : time();
    int report = accept("report") ? int(bounded(1, 65536, "report interval")) : 1;
    Time when = accept("at") ? time() : 0;
    for (int l : which) s.readers.push_back({l, when, period, report});
  } else if (key == "instruments") {
    parse_instruments();
  } else if (key == "owner") {
    uint32_t instrument = uint32_t(number());
    InstrumentSpec& spec = s.instruments[instrument];
    spec.owner = accept("none") ? 3 : channel();
    spec.subscribed = accept("sub");
  } else if (key == "steer") {
    int c = channel();
    uint32_t instrument = uint32_t(number());
    steer(c, instrument, lane());
  } else if (key == "subscribe" || key == "unsubscribe") {
    uint32_t instrument = uint32_t(number());
    expect("at");
    s.subscriptions.push_back({time(), instrument, key == "subscribe"});
  } else if (key == "enables") {
    EnableSpec spec;
    spec.channel = channel();
    spec.value = int(bounded(0, 7, "enables"));
    if (!(spec.value & 4)) fail("demotion cannot be switched off");
    expect("at");
    spec.time = time();
    s.enables.push_back(spec);
  } else if (key == "packet") {
    parse_packet();
  } else if (key == "traffic") {
    parse_traffic();
  } else if (key == "fault") {
    parse_fault();
  } else if (key == "dead") {
    int c = channel();
    int d = side();
    DeadSpec dead;
    dead.line = 2 * c + d;
    expect("at");
    dead.down = time();
    if (accept("up")) dead.up = time();
    s.dead.push_back(dead);
  } else if (key == "reset") {
    parse_reset();
  } else if (key == "linkdrop") {
    expect("at");
    Time when = time();
    expect("for");
    s.link_drops.push_back({when, time()});
  } else if (key == "silence") {
    expect("at");
    Time when = time();
    expect("for");
    s.silences.push_back({when, time()});
  } else if (key == "retrain") {
    RetrainSpec spec;
    expect("at");
    spec.time = time();
    expect("frames");
    spec.frames = int(bounded(2, 65535, "training frames"));
    s.retrains.push_back(spec);
  } else if (key == "probe") {
    expect("at");
    s.probes.push_back(time());
  } else if (key == "lanereset") {
    int l = lane();
    expect("at");
    s.lane_resets.push_back({l, time()});
  } else {
    fail("unknown directive '" + key + "'");
  }
  if (more()) fail("unexpected '" + tokens[at] + "'");
}

void Parser::parse_instruments() {
  int c = channel();
  uint32_t first = uint32_t(number());
  int count = int(bounded(1, 100000, "count"));
  uint32_t step = 1;
  bool subscribed = true;
  int lane_low = 0, lane_high = kLanes - 1;
  while (more()) {
    if (accept("step")) {
      step = uint32_t(bounded(1, 1 << 20, "step"));
    } else if (accept("unsub")) {
      subscribed = false;
    } else if (accept("lane")) {
      lane_low = lane_high = lane();
    } else if (accept("lanes")) {
      lane_low = lane();
      lane_high = lane();
      if (lane_high < lane_low) fail("bad lane range");
    } else {
      fail("unknown option '" + word() + "'");
    }
  }
  for (int k = 0; k < count; ++k) {
    uint32_t index = first + uint32_t(k) * step;
    InstrumentSpec& spec = s.instruments[index];
    spec.owner = c;
    spec.subscribed = subscribed;
    steer(c, index, lane_low + k % (lane_high - lane_low + 1));
  }
}

void Parser::parse_message_head(const std::string& token, MessageSpec& message) {
  std::vector<std::string> parts;
  std::stringstream in(token.substr(1));
  for (std::string part; std::getline(in, part, ':');) parts.push_back(part);
  message.template_id = int(number_of(parts[0]));
  for (size_t i = 1; i < parts.size(); ++i) {
    const std::string& p = parts[i];
    auto value = [&](size_t skip) { return int(number_of(p.substr(skip))); };
    if (p.rfind("size", 0) == 0) message.size = value(4);
    else if (p.rfind("count", 0) == 0) message.count = value(5);
    else if (p.rfind("bl", 0) == 0) message.block_length = value(2);
    else if (p.rfind("el", 0) == 0) message.entry_length = value(2);
    else if (p.rfind("pad", 0) == 0) message.pad = value(3);
    else if (p[0] == 'v') message.version = value(1);
    else if (p[0] == 's') message.schema = value(1);
    else fail("unknown message option '" + p + "'");
  }
}

void Parser::parse_packet() {
  PacketSpec packet;
  packet.channel = channel();
  packet.seq = uint32_t(number());
  expect("at");
  packet.time = time();
  if (accept("trailer")) packet.trailer = int(bounded(0, 18, "trailer"));
  while (more()) {
    std::string token = word();
    if (token == "/") continue;
    if (token[0] == 't') {
      packet.messages.emplace_back();
      parse_message_head(token, packet.messages.back());
      continue;
    }
    if (packet.messages.empty()) fail("entry before any message");
    size_t dots = token.find("..");
    if (dots != std::string::npos) {
      uint32_t low = uint32_t(number_of(token.substr(0, dots)));
      uint32_t high = uint32_t(number_of(token.substr(dots + 2)));
      if (high < low || high - low > 255) fail("bad instrument range");
      for (uint32_t i = low; i <= high; ++i) {
        uint32_t& next = next_seq[{packet.channel, i}];
        if (next == 0) next = 1;
        packet.messages.back().entries.push_back({i, next++});
      }
      continue;
    }
    EntrySpec entry;
    size_t colon = token.find(':');
    entry.instrument = uint32_t(number_of(token.substr(0, colon)));
    if (colon == std::string::npos) {
      uint32_t& next = next_seq[{packet.channel, entry.instrument}];
      if (next == 0) next = 1;
      entry.seq = next;
    } else {
      entry.seq = uint32_t(number_of(token.substr(colon + 1)));
    }
    use_seq(packet.channel, entry.instrument, entry.seq);
    packet.messages.back().entries.push_back(entry);
  }
  if (packet.seq >= next_packet[packet.channel]) next_packet[packet.channel] = packet.seq + 1;
  s.packets.push_back(packet);
}

void Parser::parse_traffic() {
  int c = channel();
  expect("from");
  Time from = time();
  expect("count");
  int count = int(bounded(1, 1000000, "count"));
  uint32_t first = next_packet[c];
  Time every = 0;
  int size_low = kMaxPayload, size_high = kMaxPayload;
  std::vector<int> templates = {1};
  int entries_max = 255;
  std::vector<uint32_t> pool;
  int heartbeat = 0, stretch = 0, pad = 0, skip = 0, repeat = 0;
  int trailer = 0, trailer_every = 0;
  while (more()) {
    if (accept("first")) {
      first = uint32_t(number());
    } else if (accept("every")) {
      every = time();
    } else if (accept("wire")) {
      every = 0;
    } else if (accept("size")) {
      std::string text = word();
      size_t dash = text.find('-');
      size_low = int(number_of(text.substr(0, dash)));
      size_high = dash == std::string::npos ? size_low : int(number_of(text.substr(dash + 1)));
      if (size_low < kMinPayload || size_high > kMaxPayload || size_high < size_low)
        fail("payload size out of range");
    } else if (accept("templates")) {
      templates.clear();
      std::stringstream in(word());
      for (std::string t; std::getline(in, t, ',');) templates.push_back(int(number_of(t)));
    } else if (accept("entries")) {
      entries_max = int(bounded(0, 255, "entries"));
    } else if (accept("pool")) {
      uint32_t base = uint32_t(number());
      int n = int(bounded(1, 100000, "pool size"));
      uint32_t step = accept("step") ? uint32_t(number()) : 1;
      pool.clear();
      for (int k = 0; k < n; ++k) pool.push_back(base + uint32_t(k) * step);
    } else if (accept("heartbeat")) {
      heartbeat = int(bounded(1, 1000, "heartbeat"));
    } else if (accept("stretch")) {
      stretch = int(bounded(0, 64, "stretch"));
    } else if (accept("pad")) {
      pad = int(bounded(0, 64, "pad"));
    } else if (accept("skip")) {
      skip = int(bounded(2, 100000, "skip"));
    } else if (accept("repeat")) {
      repeat = int(bounded(2, 100000, "repeat"));
    } else if (accept("trailer")) {
      trailer = int(bounded(1, 18, "trailer"));
      trailer_every = int(bounded(1, 1000, "trailer period"));
    } else {
      fail("unknown option '" + word() + "'");
    }
  }
  if (pool.empty()) fail("traffic needs a pool");

  size_t cursor = 0;
  int entry_number = 0;
  size_t template_cursor = 0;
  EntrySpec previous;
  Time next_time = std::max(from, wire_next[c]);
  for (int k = 0; k < count; ++k) {
    PacketSpec packet;
    packet.channel = c;
    packet.seq = first + uint32_t(k);
    packet.time = every ? from + k * every : next_time;
    if (trailer_every && k % trailer_every == trailer_every - 1) packet.trailer = trailer;
    Random random(mix64(s.seed ^ uint64_t(c) << 40 ^ packet.seq));
    int size = size_low + int(random.next() % uint64_t(size_high - size_low + 1));
    int remaining = size - 12;

    if (heartbeat && k % heartbeat == 0) {
      MessageSpec beat;
      beat.template_id = 4;
      packet.messages.push_back(beat);
      remaining -= 32;
    }
    int message_number = 0;
    while (remaining >= 32) {
      MessageSpec message;
      message.template_id = templates[template_cursor++ % templates.size()];
      int entry = template_entry(message.template_id);
      if (message.template_id != 4 && stretch && message_number % 2) {
        message.entry_length = entry + stretch;
        entry += stretch;
      }
      if (message.template_id != 4 && pad && message_number % 2 == 0) message.pad = pad;
      int overhead = 32 + message.pad;
      if (message.template_id == 4 || remaining < overhead + entry) {
        message = MessageSpec();
        message.template_id = 4;
        int root = remaining <= 265 ? remaining - 10 : 22;
        message.block_length = root;
        remaining -= 10 + root;
        packet.messages.push_back(message);
        ++message_number;
        continue;
      }
      int n = std::min(entries_max, std::min(255, (remaining - overhead) / entry));
      for (int e = 0; e < n; ++e, ++entry_number) {
        EntrySpec spec;
        if (repeat && entry_number % repeat == repeat - 1 && e > 0) {
          spec = previous;
        } else {
          spec.instrument = pool[cursor++ % pool.size()];
          uint32_t& next = next_seq[{c, spec.instrument}];
          if (next == 0) next = 1;
          if (skip && entry_number % skip == skip - 1) ++next;
          spec.seq = next++;
        }
        message.entries.push_back(spec);
        previous = spec;
      }
      remaining -= overhead + n * entry;
      packet.messages.push_back(message);
      ++message_number;
      if (remaining > 0 && remaining < 32) {
        packet.messages.back().pad += remaining;
        remaining = 0;
      }
    }
    if (remaining > 0) packet.messages.back().pad += remaining;

    int frame_bytes = size + 58 + packet.trailer;
    Time gap = kByteTime * (frame_bytes + kGapBytes) + (s.drifting(c) ? kDriftSlack : 0);
    next_time = packet.time + gap;
    s.packets.push_back(packet);
  }
  wire_next[c] = next_time;
  next_packet[c] = first + uint32_t(count);
}

void Parser::parse_fault() {
  Fault fault;
  fault.channel = channel();
  std::string range = word();
  size_t dash = range.find('-');
  uint32_t first = uint32_t(number_of(range.substr(0, dash)));
  size_t slash = range.find('/');
  uint32_t last = dash == std::string::npos
                      ? first
                      : uint32_t(number_of(range.substr(dash + 1, slash - dash - 1)));
  uint32_t step = slash == std::string::npos ? 1 : uint32_t(number_of(range.substr(slash + 1)));
  if (last < first || step == 0) fail("bad packet range");
  fault.side = side();
  std::string kind = word();
  if (kind == "lost") fault.kind = kLost;
  else if (kind == "fcs") fault.kind = kFcs;
  else if (kind == "rxer") fault.kind = kRxer;
  else if (kind == "nogroup") fault.kind = kNoGroup;
  else if (kind == "ipsum") fault.kind = kIpChecksum;
  else if (kind == "flip") fault.kind = kFlip, fault.value = bounded(0, 31, "bit");
  else if (kind == "cut") fault.kind = kCut, fault.value = bounded(0, kMaxPayload, "cut");
  else if (kind == "delay") fault.kind = kDelay, fault.value = time();
  else if (kind == "dup") fault.kind = kRepeat, fault.value = time();
  else fail("unknown fault '" + kind + "'");
  for (uint32_t seq = first; seq <= last; seq += step) {
    fault.seq = seq;
    s.faults.push_back(fault);
  }
}

void Parser::parse_reset() {
  ResetSpec reset;
  std::string domain = word();
  if (domain == "rx") {
    int c = channel();
    reset.domain = 2 * c + side();
  } else if (domain == "sys") {
    reset.domain = kDomainSys;
  } else if (domain == "decode") {
    reset.domain = kDomainDecode;
  } else if (domain == "link") {
    reset.domain = kDomainLink;
  } else if (domain == "return") {
    reset.domain = kDomainReturn;
  } else {
    fail("unknown domain '" + domain + "'");
  }
  expect("at");
  reset.start = time();
  expect("for");
  reset.length = time();
  if (reset.length < 100) fail("reset shorter than 100 ns");
  s.resets.push_back(reset);
}

// ============================================================================
// Packet encoding
// ============================================================================

void encode_message(Bytes& out, const MessageSpec& m, Random& random, uint64_t transact_time) {
  bool known = m.template_id >= 1 && m.template_id <= 4;
  int root = m.block_length >= 0 ? m.block_length : template_root(known ? m.template_id : 1);
  bool group = m.template_id != 4;
  int entry = m.entry_length >= 0 ? m.entry_length : template_entry(known ? m.template_id : 1);
  size_t count = m.count >= 0 ? size_t(m.count) : m.entries.size();
  size_t natural = 10 + root + (group ? 3 + m.entries.size() * entry : 0) + m.pad;
  size_t base = out.size();
  out.resize(base + natural);
  for (size_t i = base; i < out.size(); ++i) out[i] = random.byte();
  put16(out, base, uint32_t(m.size >= 0 ? m.size : int(natural)));
  put16(out, base + 2, uint32_t(root));
  put16(out, base + 4, uint32_t(m.template_id));
  put16(out, base + 6, uint32_t(m.schema));
  put16(out, base + 8, uint32_t(m.version));
  if (root >= 8) put64(out, base + 10, transact_time);
  if (!group) return;
  size_t g = base + 10 + root;
  put16(out, g, uint32_t(entry));
  out[g + 2] = uint8_t(count);
  for (size_t k = 0; k < m.entries.size(); ++k) {
    size_t e = g + 3 + k * entry;
    put32(out, e, m.entries[k].instrument);
    put32(out, e + 4, m.entries[k].seq);
  }
}

Bytes encode_packet(const PacketSpec& packet, uint64_t seed) {
  Random random(mix64(seed * 31 + uint64_t(packet.channel) * 1000003 + packet.seq));
  Bytes out(12);
  put32(out, 0, packet.seq);
  uint64_t sending = 0x1790000000000000ull + uint64_t(packet.time);
  put64(out, 4, sending);
  for (size_t k = 0; k < packet.messages.size(); ++k)
    encode_message(out, packet.messages[k], random, sending - 1000 + k);
  return out;
}

}  // namespace

Scenario parse_scenario_text(const std::string& text, const std::string& name) {
  Scenario s;
  s.name = name;
  Parser parser(s);
  parser.file = name;
  std::istringstream in(text);
  for (std::string line; std::getline(in, line);) {
    ++parser.line_number;
    parser.parse_line(line);
  }
  if (!parser.have_end) throw ScenarioError(name + ": no 'end' directive");
  for (PacketSpec& packet : s.packets) packet.payload = encode_packet(packet, s.seed);
  return s;
}

bool self_timed(int domain) {
  return domain == kDomainSys || domain == kDomainLink || domain == kDomainReturn;
}

// The sys_clk, link and return soft resets last 1,024 sys_clk cycles from
// the write that starts them, whatever the scenario asks. The others last
// until the write that clears the bit, which is the first request counted
// after them. Requests sent while the return link is deaf are lost, and
// requests after a link reset are answered only once the link has
// retrained.
ResetTiming reset_timing(const Scenario& s, const ResetSpec& reset) {
  ResetTiming t;
  bool pulse = self_timed(reset.domain);
  t.done = reset.start + (pulse ? kRequestTime + kPulseReset : reset.length);
  t.ready = t.done;
  if (reset.domain < kLines) {
    t.requests = 2;
  } else if (reset.domain == kDomainDecode) {
    t.requests = 2 + 2 * kChannels;
  } else if (reset.domain == kDomainSys) {
    t.requests = 2 + 6 * kLines + 1;
  } else if (reset.domain == kDomainLink) {
    t.ready = t.done + kLinkRestart;
    t.requests = kLanes + 1;
    for (int lane = 0; lane < kLanes; ++lane) t.requests += s.quota[lane] != 1024;
  } else {
    t.ready = t.done + kReturnRelock;
    t.requests = 1;
  }
  Time per_request = kRequestTime;
  if (reset.domain == kDomainLink) per_request += kResponseWait;
  t.sync = t.ready + per_request * t.requests + kReconfigTime;
  return t;
}

Scenario parse_scenario(const std::string& path) {
  std::ifstream in(path);
  if (!in) throw ScenarioError("cannot open " + path);
  std::stringstream text;
  text << in.rdbuf();
  std::string base = path.substr(path.find_last_of('/') + 1);
  base = base.substr(0, base.find('.'));
  return parse_scenario_text(text.str(), base);
}

// ============================================================================
// Line streams
// ============================================================================

Time Copy::beat_done(int byte) const {
  int last = std::min(4 * (byte / 4) + 4, received);
  return start + kByteTime * (kPayloadStart + last);
}

Wire build_wire(const Scenario& s) {
  Wire wire;
  uint16_t ip_id[kLines] = {};

  for (const PacketSpec& packet : s.packets) {
    for (int side = 0; side < 2; ++side) {
      Copy copy;
      copy.line = 2 * packet.channel + side;
      copy.channel = packet.channel;
      copy.side = side;
      copy.packet = &packet;
      copy.header_seq = packet.seq;
      copy.payload = packet.payload;
      Time when = packet.time + (side ? s.lag[packet.channel] : 0);
      LineAddress address = s.address[copy.line];
      FrameOptions options;
      options.trailer = packet.trailer;
      bool lost = false;
      std::vector<Time> extra;
      std::vector<const Fault*> late;
      for (const Fault& f : s.faults) {
        if (f.channel != packet.channel || f.seq != packet.seq || f.side != side) continue;
        switch (f.kind) {
          case kLost: lost = true; break;
          case kFcs: options.bad_fcs = true; copy.status = 1; break;
          case kIpChecksum: options.bad_ip_checksum = true; copy.accepted = false; break;
          case kNoGroup:
            address.group_ip = make_ip(239, 255, 255, 1);
            copy.accepted = false;
            break;
          case kDelay: when += f.value; break;
          case kRepeat: extra.push_back(f.value); break;
          default: late.push_back(&f); break;
        }
      }
      if (lost) continue;
      options.ip_id = ip_id[copy.line]++;
      Bytes frame = build_frame(address, packet.payload, options);
      copy.symbols.assign(frame.begin(), frame.end());

      // a repeat is the publisher's own resend, so it carries none of the
      // copy's line faults
      Copy repeat = copy;
      FrameOptions clean = options;
      clean.bad_fcs = false;
      Bytes clean_frame = build_frame(address, packet.payload, clean);
      repeat.symbols.assign(clean_frame.begin(), clean_frame.end());
      repeat.status = 0;
      repeat.frame_bytes = int(repeat.symbols.size());
      repeat.received = std::min<int>(repeat.frame_bytes - kPayloadStart, int(packet.payload.size()));
      for (const Fault* f : late) {
        if (f->kind == kFlip) {
          int bit = int(f->value);
          copy.symbols[kPayloadStart + bit / 8] ^= uint16_t(1 << (bit % 8));
          copy.payload[bit / 8] ^= uint8_t(1 << (bit % 8));
          copy.header_seq ^= 1u << bit;
          copy.status = 1;
        } else if (f->kind == kCut) {
          copy.symbols.resize(size_t(kPayloadStart + f->value));
          copy.status = 2;
        } else if (f->kind == kRxer) {
          copy.symbols[copy.symbols.size() - 4] |= 0x100;
          copy.status = 2;
        }
      }
      copy.start = round_up(when);
      copy.frame_bytes = int(copy.symbols.size());
      copy.received = std::min<int>(copy.frame_bytes - kPayloadStart, int(packet.payload.size()));
      wire.copies.push_back(copy);
      for (Time delay : extra) {
        Copy again = repeat;
        again.start = round_up(when + delay);
        wire.copies.push_back(again);
      }
    }
  }

  // dead lines
  for (const DeadSpec& dead : s.dead) {
    std::vector<Copy> kept;
    for (Copy& copy : wire.copies) {
      if (copy.line == dead.line && copy.start >= dead.down &&
          (dead.up < 0 || copy.start < dead.up))
        continue;
      if (copy.line == dead.line && copy.start < dead.down && copy.end_time() > dead.down) {
        copy.frame_bytes = int((dead.down - copy.start) / kByteTime);
        copy.symbols.resize(size_t(copy.frame_bytes));
        copy.received = std::min<int>(std::max(0, copy.frame_bytes - kPayloadStart),
                                      int(copy.packet->payload.size()));
        copy.status = 2;
      }
      kept.push_back(copy);
    }
    wire.copies.swap(kept);
  }

  std::stable_sort(wire.copies.begin(), wire.copies.end(), [](const Copy& a, const Copy& b) {
    return a.line != b.line ? a.line < b.line : a.start < b.start;
  });
  for (size_t i = 0; i < wire.copies.size(); ++i) {
    Copy& copy = wire.copies[i];
    copy.id = int(i);
    copy.received = std::max(0, copy.received);
    copy.decoded = decode_packet(copy.payload);
  }

  // line records and spacing
  for (int line = 0; line < kLines; ++line) {
    wire.line[line].push_back({0, 2, -1});
    const Copy* previous = nullptr;
    for (const Copy& copy : wire.copies) {
      if (copy.line != line) continue;
      if (copy.start < s.start)
        throw ScenarioError("line " + std::to_string(line) + ": frame at " +
                            format_time(copy.start) + " before the start of traffic");
      if (previous) {
        Time slack = s.drift_ppm[line] ? kDriftSlack : 0;
        Time free = previous->end_time() + kByteTime * kGapBytes + slack;
        if (copy.start < free)
          throw ScenarioError("line " + std::to_string(line) + ": frame at " +
                              format_time(copy.start) + " overlaps the previous frame or its gap");
      }
      wire.line[line].push_back({copy.start, 0, copy.id});
      previous = &copy;
    }
    for (const DeadSpec& dead : s.dead) {
      if (dead.line != line) continue;
      wire.line[line].push_back({dead.down, 1, -1});
      if (dead.up >= 0) wire.line[line].push_back({dead.up, 2, -1});
    }
    std::stable_sort(wire.line[line].begin(), wire.line[line].end(),
                     [](const LineRecord& a, const LineRecord& b) { return a.time < b.time; });
  }
  return wire;
}

std::string hex(uint64_t value) {
  char text[24];
  std::snprintf(text, sizeof text, "%llx", static_cast<unsigned long long>(value));
  return text;
}

std::string format_time(Time t) {
  char text[32];
  std::snprintf(text, sizeof text, "%.3f us", double(t) / 1000.0);
  return text;
}

}  // namespace refmodel
