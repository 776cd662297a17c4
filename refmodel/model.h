// ============================================================================
// model.h  Arbiter, sequence table and lane behaviour
// ============================================================================
#pragma once

#include <map>
#include <string>
#include <vector>

#include "common.h"
#include "scenario.h"

namespace refmodel {

enum Verdict { kDeliver, kDeliverGap, kDeliverLate, kDuplicate, kUnsubscribed, kForeign };

const char* verdict_name(Verdict v);

struct TableWord {
  uint32_t seq = 0;
  bool seen = false;
  bool subscribed = false;
  int owner = 3;
};

struct LogEntry {
  uint32_t instrument = 0;
  uint32_t seq_before = 0;
  bool seen_before = false;
  uint32_t seq_after = 0;
  bool seen_after = false;
};

// The sequence table with the verdicts of every lookup and the
// compare-and-restore of a failed copy's writes.
class Table {
 public:
  Table() : words_(kTableSize) {}
  TableWord& at(uint32_t instrument) { return words_.at(instrument); }
  Verdict lookup(uint32_t instrument, uint32_t seq, int channel, bool late_ok,
                 std::vector<LogEntry>* log);
  void restore(const std::vector<LogEntry>& log);
  void restore(const LogEntry& entry);

 private:
  std::vector<TableWord> words_;
};

int verdict_flags(Verdict v);

Envelope data_envelope(int channel, int lane, uint32_t packet, const DecodedEntry& entry,
                       int flags);
Envelope event_envelope(int kind, int channel, int lane, uint32_t packet, uint32_t count);

// Shifts of one guard run. The late variant checks reissues at the end of
// their window and sends restores as late as the checker can.
struct Perturbation {
  Time line_b_shift = 0;
  Time register_shift = 0;
  bool reissue_late = false;
};

// An event that a lane does not receive and counts as dropped.
struct EventDrop {
  int lane = 0;
  Time time = 0;
};

struct Prediction {
  std::vector<Record> records;
  bool drops_possible[kLanes] = {};
  std::vector<EventDrop> event_drops;
  std::map<std::string, long> counts;
};

Prediction run_model(const Scenario& scenario, const Wire& wire, const Perturbation& p);
Prediction predict(const Scenario& scenario, const Wire& wire);

}  // namespace refmodel
