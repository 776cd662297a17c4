// ============================================================================
// common.h  Shared types, limits and guards of the reference model
// ============================================================================
#pragma once

#include <cstdint>
#include <stdexcept>
#include <string>
#include <vector>

namespace refmodel {

using Time = int64_t;

constexpr int kLines = 6;
constexpr int kChannels = 3;
constexpr int kLanes = 16;
constexpr uint32_t kTableSize = 262144;
constexpr uint32_t kWindow = 64;
constexpr uint32_t kSteerMask = 0x3FFF;

// timing guards, ns
constexpr Time kGuardLine = 500;
constexpr Time kGuardRegister = 2000;
constexpr Time kOrderTolerance = 1000;
constexpr Time kResetMargin = 5000;
constexpr Time kReconfigTime = 3000;
constexpr Time kLinkDrain = 100000;
constexpr Time kTimeSetTolerance = 1000;

// One register request and its answer. The bridge keeps one request
// outstanding, and the design answers one every 480 ns.
constexpr Time kRequestTime = 500;
// A response waits up to 384 link_clk cycles while frames are offered back
// to back, as after a link reset while the backlog drains, and then reaches
// the bridge within 3.38 us of its request (link datasheet 4.6).
constexpr Time kResponseWait = 2900;

// reset and restore timing of the design
constexpr Time kTableRefresh = 1000;
// time set and one line's source (five requests) precede the first group
// write after a sys_clk reset
constexpr Time kGroupRewrite = 5 * kRequestTime;
constexpr Time kPulseReset = 8192;
// the return link relocks within two messages (320 ns) after its reset
constexpr Time kReturnRelock = 500;
constexpr Time kLinkRestart = 20000;
// A return silence shorter than this leaves the card's 10 us silence limit
// unreached, so the link does not retrain and latency stays checked.
constexpr Time kSilenceNoRetrain = 9000;
// A lane reset reaches link_clk within one request of its time, and the
// bridge reports a position of the new count within 17 return messages.
constexpr Time kLaneResetSettle = 3000;
constexpr Time kRestoreStart = 400;
constexpr Time kRestoreEach = 32;

// reissue check window on a quiet and on a loaded link, and the replay
// that holds it back
constexpr Time kReissueBase = 1000;
constexpr Time kReissuePerEntry = 200;
constexpr Time kReissueBaseLoaded = 2000;
constexpr Time kReissuePerEntryLoaded = 1000;
constexpr Time kReplayBase = 400;
constexpr Time kReplayPerRestore = 110;

// live load level of ring_manager, one step per live descriptor, drained
// by one every link_clk clock (20/3 ns)
constexpr int kLoadStep = 32;
// The card is quiet below 160. The model takes the quiet figures only well
// inside that range (6.2 of the model document).
constexpr int kLoadQuiet = 64;
constexpr int kLoadLimit = 255;
constexpr Time kUpstreamLow = 162;
constexpr Time kUpstreamHigh = 298;
// link_quiet is registered once in link_clk and synchronized into
// decode_clk before a grant sees it
constexpr Time kQuietSeen = 50;
// a credit granted under load comes home within one loaded entry time
constexpr Time kQuietLookback = kReissuePerEntryLoaded;

// link frames and the event reserve
constexpr Time kLinkFrame = 60;
constexpr Time kSilenceTimeout = 10000;
// the bridge acknowledges within one round of its 32 return messages
constexpr Time kAckRound = 6000;
// every unacknowledged frame replayed after a retraining
constexpr Time kReplayAll = 512 * kLinkFrame;
// Events decided closer together than this may reach the ring manager in
// either order.
constexpr Time kEventOrder = 200;
// An event of a lane with host room leaves it within this, link up.
constexpr Time kEventSettle = 2000;
// A lane's room follows a frame sent, or a reader's position, within this.
constexpr Time kRoomSettle = 2000;
constexpr Time kPositionDelay = 6000;
constexpr int kEventWords = 32;
constexpr int kStoppedEvents = 16;

// pool and standby sizes
constexpr int kStandbySlots = 4;
// A queued reissue's slot is freed once context 2 has taken its end token.
// Context 2 takes one reissue of its channel at a time, at one beat in three
// decode_clk cycles or better, after the arbiter's start, which the base
// covers with margin.
constexpr Time kSlotReleaseBase = 1000;
constexpr Time kSlotReleasePerBeat = 32;
// rows of the checker's reissue ring open to the decoder
constexpr int kReissueRingOpen = 480;
constexpr int kPoolDataLimit = 2000;
constexpr int kLaneCap = 32;

// receive time window from the SFD, and latency
constexpr Time kReceiveFromSfd = -7;
constexpr Time kReceiveToSfd = 27;
constexpr Time kLatencyLimit = 700;
constexpr Time kEdgeAllowance = 8;
constexpr int kDriftPpmLimit = 250;

// wire
constexpr int kPreambleBytes = 8;
constexpr int kHeaderBytes = 42;
constexpr int kPayloadStart = kPreambleBytes + kHeaderBytes;
constexpr int kGapBytes = 12;
constexpr Time kByteTime = 8;
constexpr Time kDriftSlack = 16;
constexpr int kMaxPayload = 1472;
constexpr int kMinPayload = 44;

enum Kind { kKindData = 1, kKindRetract = 2, kKindGap = 3, kKindReset = 4 };

enum Flag {
  kFlagGap = 0x01,
  kFlagLate = 0x02,
  kFlagReissue = 0x04,
  kFlagLineB = 0x08,
  kFlagEcc = 0x80
};

// Envelope as sixteen little-endian words: byte k of the envelope is
// bits [8(k%4)+7 : 8(k%4)] of word k/4.
struct Envelope {
  uint32_t word[16] = {};

  int kind() const { return word[0] & 0xFF; }
  int flags() const { return (word[0] >> 8) & 0xFF; }
  int channel() const { return (word[0] >> 16) & 0xFF; }
  int lane() const { return (word[0] >> 24) & 0xFF; }
  uint32_t packet() const { return word[1]; }
  int dropped() const { return word[2] & 0xFFFF; }
  int template_id() const { return word[2] >> 16; }
  uint32_t data(int k) const { return word[3 + k]; }
  uint32_t sequence() const { return word[15]; }

  void set_header(int kind, int flags, int channel, int lane) {
    word[0] = uint32_t(kind) | uint32_t(flags) << 8 | uint32_t(channel) << 16 |
              uint32_t(lane) << 24;
  }
  void set_data(int k, uint32_t value) { word[3 + k] = value; }
};

// One envelope expected in one lane.
struct Record {
  int lane = 0;
  uint32_t source = 0;
  uint32_t index = 0;
  Time time_low = 0;
  Time time_high = 0;
  bool optional = false;
  uint8_t flag_mask = 0xFF;
  uint32_t receive_low = 0;
  uint32_t receive_high = 0;
  Time last_byte = 0;
  uint32_t follow = 0;
  bool order_free = false;
  Envelope envelope;
};

constexpr uint32_t kIndexLast = 0xFFFFFFFF;

struct ScenarioError : std::runtime_error {
  explicit ScenarioError(const std::string& what) : std::runtime_error(what) {}
};

std::string hex(uint64_t value);
std::string format_time(Time t);

}  // namespace refmodel
