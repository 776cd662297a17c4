// ============================================================================
// scenario.h  Scenario language and generated line streams
// ============================================================================
#pragma once

#include <map>
#include <string>
#include <utility>
#include <vector>

#include "common.h"
#include "wire.h"

namespace refmodel {

struct EntrySpec {
  uint32_t instrument = 0;
  uint32_t seq = 0;
};

struct MessageSpec {
  int template_id = 1;
  int schema = 1;
  int version = 1;
  int block_length = -1;
  int entry_length = -1;
  int size = -1;
  int count = -1;
  int pad = 0;
  std::vector<EntrySpec> entries;
};

struct PacketSpec {
  int channel = 0;
  uint32_t seq = 0;
  Time time = 0;
  int trailer = 0;
  std::vector<MessageSpec> messages;
  Bytes payload;
};

enum FaultKind { kLost, kFcs, kFlip, kCut, kRxer, kDelay, kRepeat, kNoGroup, kIpChecksum };

struct Fault {
  int channel = 0;
  uint32_t seq = 0;
  int side = 0;
  FaultKind kind = kLost;
  int64_t value = 0;
};

struct DeadSpec {
  int line = 0;
  Time down = 0;
  Time up = -1;
};

struct SubscriptionSpec {
  Time time = 0;
  uint32_t instrument = 0;
  bool subscribe = false;
};

enum Domain { kDomainSys = 6, kDomainDecode = 7, kDomainLink = 8, kDomainReturn = 9 };

struct ResetSpec {
  int domain = 0;
  Time start = 0;
  Time length = 0;
};

// ENABLES of one channel's arbiter: bit 0 line A, bit 1 line B, bit 2
// demotion.
struct EnableSpec {
  Time time = 0;
  int channel = 0;
  int value = 7;
};

struct ReaderSpec {
  int lane = 0;
  Time time = 0;
  int64_t period = 0;
  int report = 1;
};

// A LINK_TRAIN_FRAMES write of the training length, then a LINK_CONTROL
// write that starts a retraining.
struct RetrainSpec {
  Time time = 0;
  int frames = 128;
};

struct InstrumentSpec {
  int owner = 3;
  bool subscribed = false;
};

struct Scenario {
  std::string name;
  uint64_t seed = 1;
  Time start = 0;
  Time end = 0;
  int drift_ppm[kLines] = {};
  Time lag[kChannels] = {};
  Time timeout[kChannels] = {20000, 20000, 20000};
  int demote_run[kChannels] = {16, 16, 16};
  LineAddress address[kLines];
  int ring[kLanes];
  int quota[kLanes];
  std::vector<ReaderSpec> readers;
  std::map<uint32_t, InstrumentSpec> instruments;
  std::map<std::pair<int, uint32_t>, int> steering;
  std::vector<PacketSpec> packets;
  std::vector<Fault> faults;
  std::vector<DeadSpec> dead;
  std::vector<SubscriptionSpec> subscriptions;
  std::vector<EnableSpec> enables;
  std::vector<ResetSpec> resets;
  std::vector<std::pair<Time, Time>> link_drops;
  std::vector<std::pair<Time, Time>> silences;
  std::vector<RetrainSpec> retrains;
  std::vector<std::pair<int, Time>> lane_resets;
  std::vector<Time> probes;

  Scenario();
  bool drifting(int channel) const {
    return drift_ppm[2 * channel] != 0 || drift_ppm[2 * channel + 1] != 0;
  }
};

// When the reset ends, when the configuration repeated after it can be
// written, how many register requests follow the end, and the sync.
struct ResetTiming {
  Time done = 0;
  Time ready = 0;
  int requests = 0;
  Time sync = 0;
};

bool self_timed(int domain);

ResetTiming reset_timing(const Scenario& s, const ResetSpec& reset);

Scenario parse_scenario(const std::string& path);
Scenario parse_scenario_text(const std::string& text, const std::string& name);

// One copy of a packet on one line, as the PHY sends it.
struct Copy {
  int id = 0;
  int line = 0;
  int channel = 0;
  int side = 0;
  const PacketSpec* packet = nullptr;
  uint32_t header_seq = 0;
  Bytes payload;
  Time start = 0;
  int frame_bytes = 0;
  int received = 0;
  int status = 0;
  bool accepted = true;
  Decoded decoded;
  std::vector<uint16_t> symbols;

  Time sfd() const { return start + 7 * kByteTime; }
  // A frame that ends cut short sends only whole beats to the arbiter.
  int forwarded() const { return status == 2 ? received & ~3 : received; }
  Time beat_done(int byte) const;
  Time header_time() const { return beat_done(0); }
  Time end_time() const { return start + kByteTime * frame_bytes; }
  bool is_packet() const { return forwarded() > 0; }
};

struct LineRecord {
  Time time = 0;
  int op = 0;
  int copy = -1;
};

struct Wire {
  std::vector<Copy> copies;
  std::vector<LineRecord> line[kLines];
};

Wire build_wire(const Scenario& scenario);

uint64_t mix64(uint64_t x);

}  // namespace refmodel
