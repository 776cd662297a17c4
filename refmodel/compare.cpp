// ============================================================================
// compare.cpp  Expected against captured lanes
// ============================================================================
#include "compare.h"

#include <algorithm>
#include <fstream>
#include <map>
#include <ostream>
#include <set>
#include <sstream>

namespace refmodel {

std::vector<Slot> read_capture(const std::string& path) {
  std::ifstream in(path);
  if (!in) throw ScenarioError("cannot open " + path);
  std::vector<Slot> slots;
  uint32_t offset = 0;
  int number = 0;
  for (std::string line; std::getline(in, line);) {
    ++number;
    std::istringstream fields(line);
    std::vector<uint64_t> f;
    std::string token;
    bool bad = false;
    while (fields >> token) {
      size_t used = 0;
      try {
        f.push_back(std::stoull(token, &used, 16));
      } catch (...) {
        bad = true;
      }
      if (used != token.size()) bad = true;
    }
    if (f.empty() && !bad) continue;
    Slot s;
    s.line = number;
    if (!bad && f[0] == 1 && f.size() == 20 && f[1] < kLanes) {
      s.lane = int(f[1]);
      s.slot = uint32_t(f[2]);
      s.time = Time(f[3]);
      s.offset = offset;
      for (int k = 0; k < 16; ++k) s.envelope.word[k] = uint32_t(f[4 + size_t(k)]);
      slots.push_back(s);
    } else if (!bad && f[0] == 2 && f.size() == 2 && f[1] < kLanes) {
      s.reset = true;
      s.lane = int(f[1]);
      slots.push_back(s);
    } else if (!bad && f[0] == 3 && f.size() == 2) {
      offset = uint32_t(f[1]);
    } else {
      throw ScenarioError(path + " line " + std::to_string(number) + ": cannot parse");
    }
  }
  return slots;
}

namespace {

std::string match_key(const Envelope& e) {
  std::ostringstream text;
  text << e.kind() << ' ' << e.channel() << ' ' << e.packet() << ' ' << e.template_id();
  for (int k = 0; k < 12; ++k)
    if (k != 10) text << ' ' << e.data(k);
  return text.str();
}

std::string show(const Envelope& e) {
  std::ostringstream text;
  static const char* kinds[] = {"?", "data", "retract", "gap", "reset"};
  int kind = e.kind() >= 1 && e.kind() <= 4 ? e.kind() : 0;
  text << kinds[kind] << " ch " << e.channel() << " packet " << e.packet();
  if (kind == kKindData)
    text << " instrument " << e.data(0) << " seq " << e.data(1) << " entry " << e.data(11)
         << " flags " << hex(uint32_t(e.flags()));
  else if (kind == kKindGap)
    text << " count " << e.data(0);
  return text.str();
}

}  // namespace

std::vector<std::string> check_lane(const Expected& expected, int lane,
                                    const std::vector<Slot>& captured, int* envelopes,
                                    int* dropped) {
  std::vector<std::string> errors;
  const std::vector<Record>& want = expected.lane[lane];
  bool drops = expected.drops_possible[lane];
  uint32_t ring = uint32_t(expected.ring[lane] > 0 ? expected.ring[lane] : 1);

  std::map<std::string, std::vector<size_t>> candidates;
  for (size_t i = 0; i < want.size(); ++i) candidates[match_key(want[i].envelope)].push_back(i);
  std::vector<bool> used(want.size(), false);

  // ring rules and matching
  std::vector<size_t> order;
  std::vector<uint32_t> drop_at;
  uint32_t next = 1;
  int total_dropped = 0;
  *envelopes = 0;
  for (const Slot& slot : captured) {
    if (slot.lane != lane) continue;
    if (slot.reset) {
      next = 1;
      continue;
    }
    ++*envelopes;
    const Envelope& e = slot.envelope;
    std::string at = "capture line " + std::to_string(slot.line) + ": ";
    if (e.sequence() != next)
      errors.push_back(at + "sequence " + std::to_string(e.sequence()) + ", expected " +
                       std::to_string(next));
    next = e.sequence() + 1;
    if (slot.slot != (e.sequence() - 1) % ring)
      errors.push_back(at + "slot " + std::to_string(slot.slot) + " does not hold sequence " +
                       std::to_string(e.sequence()));
    if (e.lane() != lane) errors.push_back(at + "lane byte " + std::to_string(e.lane()));
    total_dropped += e.dropped();

    auto found = candidates.find(match_key(e));
    size_t hit = want.size();
    if (found != candidates.end())
      for (size_t i : found->second) {
        const Record& r = want[i];
        if (!used[i] && ((e.flags() ^ r.envelope.flags()) & r.flag_mask) == 0) {
          hit = i;
          break;
        }
      }
    if (hit == want.size()) {
      errors.push_back(at + "unexpected or duplicate envelope: " + show(e));
      continue;
    }
    used[hit] = true;
    const Record& r = want[hit];
    if (r.envelope.kind() == kKindData) {
      uint32_t when = e.data(10) - slot.offset;
      if (when - r.receive_low > r.receive_high - r.receive_low)
        errors.push_back(at + "receive time " + hex(when) + " outside " + hex(r.receive_low) +
                         ".." + hex(r.receive_high) + " for " + show(e));
    } else if (e.data(10) != 0) {
      errors.push_back(at + "event word 10 not zero");
    }
    if (r.last_byte && slot.time - r.last_byte > kLatencyLimit)
      errors.push_back(at + "latency " + std::to_string(slot.time - r.last_byte) + " ns for " +
                       show(e));
    order.push_back(hit);
    drop_at.push_back(uint32_t(e.dropped()));
  }

  // order within a channel
  std::map<int, Time> newest;
  std::map<uint32_t, uint32_t> last_index;
  std::set<uint32_t> seen_source;
  for (size_t i : order) {
    const Record& r = want[i];
    int channel = r.envelope.channel();
    auto last = last_index.find(r.source);
    if (last != last_index.end() && r.index <= last->second)
      errors.push_back("out of order within its packet: " + show(r.envelope));
    last_index[r.source] = r.index;
    auto top = newest.find(channel);
    if (top != newest.end() && r.time_high + kOrderTolerance < top->second)
      errors.push_back("placed after later envelopes of its channel: " + show(r.envelope));
    if (top == newest.end() || r.time_low > top->second) newest[channel] = r.time_low;
    if (r.envelope.kind() == kKindRetract && r.follow && seen_source.count(r.follow))
      errors.push_back("retract after reissued entries of its packet: " + show(r.envelope));
    seen_source.insert(r.source);
  }

  // instrument order: a delivery not flagged late is newer than every
  // earlier delivery of its instrument that was not retracted
  std::map<std::pair<int, uint32_t>, std::vector<std::pair<uint32_t, uint32_t>>> history;
  for (const Slot& slot : captured) {
    if (slot.lane != lane || slot.reset) continue;
    const Envelope& e = slot.envelope;
    if (e.kind() == kKindRetract) {
      for (auto& entry : history) {
        if (entry.first.first != e.channel()) continue;
        auto& list = entry.second;
        list.erase(std::remove_if(list.begin(), list.end(),
                                  [&](const std::pair<uint32_t, uint32_t>& d) {
                                    return d.first == e.packet();
                                  }),
                   list.end());
      }
      continue;
    }
    if (e.kind() != kKindData || (e.flags() & kFlagLate)) continue;
    auto& list = history[{e.channel(), e.data(0)}];
    for (const auto& d : list)
      if (e.data(1) <= d.second) {
        errors.push_back("capture line " + std::to_string(slot.line) +
                         ": not newer than an earlier delivery and not flagged late: " + show(e));
        break;
      }
    list.push_back({e.packet(), e.data(1)});
  }

  // missing envelopes and counted drops
  std::vector<Time> missing_times;
  int missing_optional = 0;
  for (size_t i = 0; i < want.size(); ++i) {
    if (used[i]) continue;
    const Record& r = want[i];
    if (r.optional) {
      missing_optional += r.envelope.kind() == kKindData;
    } else if (r.envelope.kind() != kKindData || !drops) {
      errors.push_back("missing " + show(r.envelope));
    } else {
      missing_times.push_back(r.time_high);
    }
  }
  int missing = int(missing_times.size());
  // Events that the lane did not receive are counted as well.
  const std::vector<Time>& event_drops = expected.event_drops[lane];
  int events_dropped = int(event_drops.size());
  missing_times.insert(missing_times.end(), event_drops.begin(), event_drops.end());
  // An optional envelope may be missing because it was dropped and counted,
  // so a lane without drops may report at most that many.
  if (!drops && (total_dropped > missing_optional + events_dropped || total_dropped < events_dropped))
    errors.push_back("dropped count " + std::to_string(total_dropped) +
                     " in a lane without drops, with " + std::to_string(missing_optional) +
                     " optional envelopes missing and " + std::to_string(events_dropped) +
                     " events dropped");
  if (drops && (total_dropped < missing + events_dropped ||
                total_dropped > missing + missing_optional + events_dropped))
    errors.push_back("dropped counts sum to " + std::to_string(total_dropped) + " but " +
                     std::to_string(missing) + " envelopes are missing and " +
                     std::to_string(events_dropped) + " events dropped");
  std::sort(missing_times.begin(), missing_times.end());
  long reported = 0;
  size_t behind = 0;
  for (size_t k = 0; k < order.size(); ++k) {
    reported += drop_at[k];
    const Record& r = want[order[k]];
    while (behind < missing_times.size() && missing_times[behind] + kOrderTolerance < r.time_low)
      ++behind;
    if (long(behind) > reported) {
      errors.push_back("envelopes missing before " + show(r.envelope) + " are not counted");
      break;
    }
  }
  *dropped = total_dropped;
  return errors;
}

int compare(const std::string& expected_dir, const std::string& captured_dir, std::ostream& out) {
  Expected expected;
  std::vector<Slot> captured;
  try {
    expected = read_expected(expected_dir);
    captured = read_capture(captured_dir + "/capture.txt");
  } catch (const ScenarioError& error) {
    out << "compare: " << error.what() << "\n0 passed, 1 failed\n";
    return 1;
  }
  int passed = 0, failed = 0;
  for (int lane = 0; lane < kLanes; ++lane) {
    int envelopes = 0, dropped = 0;
    std::vector<std::string> errors = check_lane(expected, lane, captured, &envelopes, &dropped);
    char text[96];
    std::snprintf(text, sizeof text, "lane %2d  %s  %6d envelopes  %4d dropped", lane,
                  errors.empty() ? "pass" : "FAIL", envelopes, dropped);
    out << text << '\n';
    for (size_t k = 0; k < errors.size() && k < 8; ++k) out << "    " << errors[k] << '\n';
    if (errors.size() > 8) out << "    (" << errors.size() - 8 << " more)\n";
    if (!errors.empty()) {
      size_t latency = 0;
      for (const std::string& error : errors)
        if (error.find(": latency ") != std::string::npos) ++latency;
      out << "    " << errors.size() << " errors, " << errors.size() - latency << " other than latency\n";
    }
    (errors.empty() ? passed : failed)++;
  }
  out << passed << " passed, " << failed << " failed\n";
  return failed ? 1 : 0;
}

}  // namespace refmodel
