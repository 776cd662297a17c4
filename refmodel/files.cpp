// ============================================================================
// files.cpp  Testbench input files and expected lanes
// ============================================================================
#include "files.h"

#include <algorithm>
#include <cstdio>
#include <fstream>
#include <sstream>
#include <sys/stat.h>

namespace refmodel {

namespace {

class Output {
 public:
  explicit Output(const std::string& path) : file_(std::fopen(path.c_str(), "w")), path_(path) {
    if (!file_) throw ScenarioError("cannot write " + path);
  }
  ~Output() {
    if (file_) std::fclose(file_);
  }
  void hex_field(uint64_t value) {
    std::fprintf(file_, first_ ? "%llx" : " %llx", static_cast<unsigned long long>(value));
    first_ = false;
  }
  void token(const char* text) {
    std::fprintf(file_, first_ ? "%s" : " %s", text);
    first_ = false;
  }
  void end_line() {
    std::fputc('\n', file_);
    first_ = true;
  }
  void text(const std::string& line) { std::fprintf(file_, "%s\n", line.c_str()); }

 private:
  FILE* file_;
  std::string path_;
  bool first_ = true;
};

uint32_t mac_high(const uint8_t* mac) { return uint32_t(mac[0]) << 8 | mac[1]; }

uint32_t mac_low(const uint8_t* mac) {
  return uint32_t(mac[2]) << 24 | uint32_t(mac[3]) << 16 | uint32_t(mac[4]) << 8 | mac[5];
}

void line_setup(std::vector<ScriptLine>& script, const Scenario& s, int line, Time t) {
  const LineAddress& a = s.address[line];
  script.push_back({t, kActSource, uint32_t(line), a.source_ip, mac_high(a.source_mac),
                    mac_low(a.source_mac)});
  script.push_back({t, kActGroup, uint32_t(line), 0, a.group_ip, a.group_port});
}

void arbiter_setup(std::vector<ScriptLine>& script, const Scenario& s, Time t) {
  for (int c = 0; c < kChannels; ++c) {
    script.push_back({t, kActTimeout, uint32_t(c), uint32_t(s.timeout[c]), 0, 0});
    script.push_back({t, kActDemoteRun, uint32_t(c), uint32_t(s.demote_run[c]), 0, 0});
  }
}

void lane_setup(std::vector<ScriptLine>& script, const Scenario& s, Time t) {
  for (int lane = 0; lane < kLanes; ++lane) {
    script.push_back({t, kActRingSize, uint32_t(lane), uint32_t(s.ring[lane]), 0, 0});
    script.push_back({t, kActQuota, uint32_t(lane), uint32_t(s.quota[lane]), 0, 0});
  }
}

uint32_t reader_period(int64_t period) { return period < 0 ? 0xFFFFFFFF : uint32_t(period); }

}  // namespace

// Register requests of one action under the register map. A steering entry
// needs an index write unless it follows the channel's previous entry, and
// only the set-up asks for a join round at once.
int action_requests(const ScriptLine& line, bool setup, uint32_t steer_next[kChannels]) {
  switch (line.action) {
    case kActTableFill: return 4;
    case kActOwner: return 3;
    case kActSubscribe: return 2;
    case kActGroup: return setup ? 4 : 3;
    case kActSource: return 3;
    case kActSteering: {
      bool follows = steer_next[line.a] == line.b;
      steer_next[line.a] = (line.b + 1) & kSteerMask;
      return follows ? 1 : 2;
    }
    case kActRingSize:
    case kActQuota:
    case kActTimeout:
    case kActDemoteRun:
    case kActProbe:
    case kActEnables:
    case kActLaneReset: return 1;
    case kActTimeSet:
    case kActRetrain: return 2;
    case kActReset: return self_timed(int(line.a)) ? 1 : 2;
    default: return 0;
  }
}

std::vector<ScriptLine> make_script(const Scenario& s) {
  std::vector<ScriptLine> script;

  // set-up before traffic
  script.push_back({0, kActTableFill, 0xC, 0, 0, 0});
  script.push_back({0, kActTimeSet, 0, 0, 0, 0});
  for (int line = 0; line < kLines; ++line) line_setup(script, s, line, 0);
  arbiter_setup(script, s, 0);
  for (const auto& entry : s.instruments) {
    if (entry.first >= kTableSize) continue;
    script.push_back({0, kActOwner, entry.first, uint32_t(entry.second.owner), 0, 0});
    if (entry.second.subscribed) script.push_back({0, kActSubscribe, entry.first, 1, 0, 0});
  }
  for (const auto& entry : s.steering)
    script.push_back({0, kActSteering, uint32_t(entry.first.first), entry.first.second,
                      uint32_t(entry.second), 0});
  lane_setup(script, s, 0);
  for (const ReaderSpec& r : s.readers)
    if (r.time == 0)
      script.push_back({0, kActReader, uint32_t(r.lane), reader_period(r.period), uint32_t(r.report), 0});

  // Table words are loaded into the SRAM model, so the set-up is allowed the
  // larger of one request time per action and per register request of the
  // other actions.
  uint32_t steer_next[kChannels] = {kNoIndex, kNoIndex, kNoIndex};
  long requests = 0;
  for (const ScriptLine& line : script)
    if (line.action > kActSubscribe) requests += action_requests(line, true, steer_next);
  Time allowance = kRequestTime * std::max<Time>(Time(script.size()), requests);
  if (s.start < allowance)
    throw ScenarioError("start of traffic at " + format_time(s.start) + " leaves less than " +
                        format_time(allowance) + " for the set-up actions");
  script.push_back({s.start, kActSync, 0, 0, 0, 0});

  // timed actions
  std::vector<ScriptLine> timed;
  for (const SubscriptionSpec& sub : s.subscriptions)
    timed.push_back({sub.time, kActSubscribe, sub.instrument, sub.subscribe ? 1u : 0u, 0, 0});
  for (const ReaderSpec& r : s.readers)
    if (r.time != 0)
      timed.push_back({r.time, kActReader, uint32_t(r.lane), reader_period(r.period), uint32_t(r.report), 0});
  for (const EnableSpec& spec : s.enables)
    timed.push_back({spec.time, kActEnables, uint32_t(spec.channel), uint32_t(spec.value), 0, 0});
  for (const auto& drop : s.link_drops)
    timed.push_back({drop.first, kActLinkDrop, uint32_t(drop.second), 0, 0, 0});
  for (const auto& silence : s.silences)
    timed.push_back({silence.first, kActSilence, uint32_t(silence.second), 0, 0, 0});
  for (const auto& reset : s.lane_resets)
    timed.push_back({reset.second, kActLaneReset, uint32_t(reset.first), 0, 0, 0});
  for (Time probe : s.probes)
    timed.push_back({probe, kActProbe, 0, 0, 0, 0});
  for (const RetrainSpec& retrain : s.retrains)
    timed.push_back({retrain.time, kActRetrain, uint32_t(retrain.frames), 0, 0, 0});
  for (const ResetSpec& reset : s.resets) {
    ResetTiming timing = reset_timing(s, reset);
    Time ready = timing.ready;
    ScriptLine start{reset.start, kActReset, uint32_t(reset.domain), uint32_t(reset.length), 0, 0};
    timed.push_back(start);
    std::vector<ScriptLine> after;
    if (reset.domain == kDomainDecode) {
      arbiter_setup(after, s, ready);
    } else if (reset.domain == kDomainSys) {
      after.push_back({ready, kActTimeSet, 0, 0, 0, 0});
      for (int line = 0; line < kLines; ++line) line_setup(after, s, line, ready);
    } else if (reset.domain == kDomainLink) {
      for (int lane = 0; lane < kLanes; ++lane) {
        after.push_back({ready, kActRingSize, uint32_t(lane), uint32_t(s.ring[lane]), 0, 0});
        if (s.quota[lane] != 1024)
          after.push_back({ready, kActQuota, uint32_t(lane), uint32_t(s.quota[lane]), 0, 0});
      }
    }
    after.push_back({ready, kActProbe, 0, 0, 0, 0});

    // the write that ends a held reset is the first request after it
    uint32_t steer_next[kChannels] = {kNoIndex, kNoIndex, kNoIndex};
    int requests = action_requests(start, false, steer_next) - 1;
    for (const ScriptLine& line : after) requests += action_requests(line, false, steer_next);
    if (requests != timing.requests)
      throw ScenarioError("internal: register requests after a reset do not match its timing");
    after.push_back({timing.sync, kActSync, 0, 0, 0, 0});
    timed.insert(timed.end(), after.begin(), after.end());
  }
  std::stable_sort(timed.begin(), timed.end(),
                   [](const ScriptLine& x, const ScriptLine& y) { return x.time < y.time; });
  for (const ScriptLine& line : timed)
    if (line.time < s.start) throw ScenarioError("timed action before the start of traffic");
  script.insert(script.end(), timed.begin(), timed.end());
  return script;
}

void write_outputs(const std::string& directory, const Scenario& s, const Wire& wire,
                   const Prediction& prediction) {
  for (size_t slash = directory.find('/', 1); slash != std::string::npos;
       slash = directory.find('/', slash + 1))
    ::mkdir(directory.substr(0, slash).c_str(), 0777);
  ::mkdir(directory.c_str(), 0777);

  // line streams
  for (int line = 0; line < kLines; ++line) {
    Output out(directory + "/line" + std::to_string(line) + ".txt");
    for (const LineRecord& r : wire.line[line]) {
      out.hex_field(uint64_t(r.time));
      out.hex_field(uint64_t(r.op));
      if (r.op != 0) {
        out.hex_field(0);
        out.end_line();
        continue;
      }
      const Copy& copy = wire.copies[size_t(r.copy)];
      out.hex_field(copy.symbols.size());
      for (uint16_t symbol : copy.symbols) {
        char text[8];
        std::snprintf(text, sizeof text, symbol > 0xFF ? "%03x" : "%02x", symbol);
        out.token(text);
      }
      out.end_line();
    }
  }

  // bench parameters
  {
    Output out(directory + "/bench.txt");
    for (int line = 0; line < kLines; ++line) {
      for (uint64_t v : {uint64_t(1), uint64_t(line), uint64_t(uint32_t(s.drift_ppm[line])), uint64_t(0)})
        out.hex_field(v);
      out.end_line();
    }
    for (int lane = 0; lane < kLanes; ++lane) {
      for (uint64_t v : {uint64_t(2), uint64_t(lane), uint64_t(s.ring[lane]), uint64_t(0)})
        out.hex_field(v);
      out.end_line();
    }
    for (uint64_t v : {uint64_t(3), uint64_t(s.end), uint64_t(0), uint64_t(0)}) out.hex_field(v);
    out.end_line();
  }

  // register and bench script
  {
    Output out(directory + "/script.txt");
    for (const ScriptLine& line : make_script(s)) {
      for (uint64_t v : {uint64_t(line.time), uint64_t(line.action), uint64_t(line.a),
                         uint64_t(line.b), uint64_t(line.c), uint64_t(line.d)})
        out.hex_field(v);
      out.end_line();
    }
  }

  // expected lanes
  int per_lane[kLanes] = {};
  for (const Record& r : prediction.records) ++per_lane[r.lane];
  {
    Output out(directory + "/expect.txt");
    for (int lane = 0; lane < kLanes; ++lane) {
      for (uint64_t v : {uint64_t(1), uint64_t(lane), uint64_t(prediction.drops_possible[lane]),
                         uint64_t(per_lane[lane])})
        out.hex_field(v);
      out.end_line();
    }
    for (const EventDrop& d : prediction.event_drops) {
      for (uint64_t v : {uint64_t(4), uint64_t(d.lane), uint64_t(d.time), uint64_t(0)}) out.hex_field(v);
      out.end_line();
    }
    for (const Record& r : prediction.records) {
      for (uint64_t v : {uint64_t(2), uint64_t(r.lane), uint64_t(r.source), uint64_t(r.index),
                         uint64_t(r.time_low), uint64_t(r.time_high), uint64_t(r.optional),
                         uint64_t(r.flag_mask), uint64_t(r.receive_low), uint64_t(r.receive_high),
                         uint64_t(r.last_byte), uint64_t(r.follow)})
        out.hex_field(v);
      for (uint32_t w : r.envelope.word) out.hex_field(w);
      out.end_line();
    }
  }

  // summary
  {
    Output out(directory + "/summary.txt");
    out.text("scenario " + s.name);
    int kinds[kLanes][5] = {};
    int optional = 0;
    for (const Record& r : prediction.records) {
      ++kinds[r.lane][r.envelope.kind()];
      optional += r.optional;
    }
    out.text("lane  data  retract  gap  reset  total  drops");
    long total = 0;
    for (int lane = 0; lane < kLanes; ++lane) {
      char text[96];
      std::snprintf(text, sizeof text, "%4d %5d %8d %4d %6d %6d  %s", lane, kinds[lane][1],
                    kinds[lane][2], kinds[lane][3], kinds[lane][4], per_lane[lane],
                    prediction.drops_possible[lane] ? "possible" : "none");
      out.text(text);
      total += per_lane[lane];
    }
    out.text("total " + std::to_string(total) + ", optional " + std::to_string(optional));
    for (const auto& entry : prediction.counts)
      out.text(entry.first + " " + std::to_string(entry.second));
  }
}

// ============================================================================
// Readers
// ============================================================================

namespace {

bool read_fields(const std::string& line, std::vector<uint64_t>& fields) {
  std::istringstream in(line);
  fields.clear();
  std::string token;
  while (in >> token) {
    size_t used = 0;
    try {
      fields.push_back(std::stoull(token, &used, 16));
    } catch (...) {
      return false;
    }
    if (used != token.size()) return false;
  }
  return true;
}

}  // namespace

Expected read_expected(const std::string& directory) {
  Expected e;
  std::vector<uint64_t> f;

  std::ifstream bench(directory + "/bench.txt");
  if (!bench) throw ScenarioError("cannot open " + directory + "/bench.txt");
  int number = 0;
  for (std::string line; std::getline(bench, line);) {
    ++number;
    if (!read_fields(line, f) || f.size() != 4)
      throw ScenarioError("bench.txt line " + std::to_string(number) + ": cannot parse");
    if (f[0] == 2 && f[1] < kLanes) e.ring[f[1]] = int(f[2]);
  }

  std::ifstream in(directory + "/expect.txt");
  if (!in) throw ScenarioError("cannot open " + directory + "/expect.txt");
  number = 0;
  int declared[kLanes] = {};
  for (std::string line; std::getline(in, line);) {
    ++number;
    std::string where = "expect.txt line " + std::to_string(number);
    if (!read_fields(line, f) || f.empty()) throw ScenarioError(where + ": cannot parse");
    if (f[0] == 1 && f.size() == 4 && f[1] < kLanes) {
      e.drops_possible[f[1]] = f[2] != 0;
      declared[f[1]] = int(f[3]);
    } else if (f[0] == 4 && f.size() == 4 && f[1] < kLanes) {
      e.event_drops[f[1]].push_back(Time(f[2]));
    } else if (f[0] == 2 && f.size() == 28 && f[1] < kLanes) {
      Record r;
      r.lane = int(f[1]);
      r.source = uint32_t(f[2]);
      r.index = uint32_t(f[3]);
      r.time_low = Time(f[4]);
      r.time_high = Time(f[5]);
      r.optional = f[6] != 0;
      r.flag_mask = uint8_t(f[7]);
      r.receive_low = uint32_t(f[8]);
      r.receive_high = uint32_t(f[9]);
      r.last_byte = Time(f[10]);
      r.follow = uint32_t(f[11]);
      for (int k = 0; k < 16; ++k) r.envelope.word[k] = uint32_t(f[12 + size_t(k)]);
      e.lane[r.lane].push_back(r);
    } else {
      throw ScenarioError(where + ": cannot parse");
    }
  }
  for (int lane = 0; lane < kLanes; ++lane)
    if (int(e.lane[lane].size()) != declared[lane])
      throw ScenarioError("expect.txt: lane " + std::to_string(lane) + " declares " +
                          std::to_string(declared[lane]) + " records but holds " +
                          std::to_string(e.lane[lane].size()));
  return e;
}

}  // namespace refmodel
