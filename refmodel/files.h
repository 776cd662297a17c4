// ============================================================================
// files.h  Testbench input files and expected lanes
// ============================================================================
#pragma once

#include <string>
#include <vector>

#include "model.h"
#include "scenario.h"

namespace refmodel {

enum Action {
  kActTableFill = 0x01,
  kActOwner = 0x02,
  kActSubscribe = 0x03,
  kActGroup = 0x04,
  kActSource = 0x05,
  kActSteering = 0x06,
  kActRingSize = 0x07,
  kActQuota = 0x08,
  kActTimeout = 0x09,
  kActDemoteRun = 0x0A,
  kActTimeSet = 0x0B,
  kActReset = 0x0C,
  kActProbe = 0x0D,
  kActSync = 0x0E,
  kActReader = 0x0F,
  kActLinkDrop = 0x10,
  kActSilence = 0x11,
  kActEnables = 0x12,
  kActLaneReset = 0x13,
  kActRetrain = 0x14
};

struct ScriptLine {
  Time time = 0;
  int action = 0;
  uint32_t a = 0, b = 0, c = 0, d = 0;
};

std::vector<ScriptLine> make_script(const Scenario& s);

// Steering index of a channel before its first entry is written.
constexpr uint32_t kNoIndex = 0xFFFFFFFF;
int action_requests(const ScriptLine& line, bool setup, uint32_t steer_next[kChannels]);

void write_outputs(const std::string& directory, const Scenario& s, const Wire& wire,
                   const Prediction& prediction);

struct Expected {
  bool drops_possible[kLanes] = {};
  int ring[kLanes] = {};
  std::vector<Record> lane[kLanes];
  std::vector<Time> event_drops[kLanes];
};

Expected read_expected(const std::string& directory);

}  // namespace refmodel
