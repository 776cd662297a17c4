// ============================================================================
// tests.cpp  Unit tests of the reference model and compare tool
// ============================================================================
#include <algorithm>
#include <cstdio>
#include <cstring>
#include <dirent.h>
#include <fstream>
#include <functional>
#include <set>
#include <sstream>

#include "compare.h"
#include "files.h"
#include "model.h"
#include "scenario.h"
#include "wire.h"

using namespace refmodel;

static int passed = 0;
static int failed = 0;
static std::string scratch = "/tmp";

static void check(bool condition, const std::string& what, int line) {
  if (condition) {
    ++passed;
  } else {
    ++failed;
    std::printf("FAIL line %d: %s\n", line, what.c_str());
  }
}

#define CHECK(condition) check((condition), #condition, __LINE__)
#define CHECK_MSG(condition, text) check((condition), text, __LINE__)

static bool rejects(const std::string& text) {
  try {
    Scenario s = parse_scenario_text(text, "inline");
    Wire wire = build_wire(s);
    make_script(s);
    predict(s, wire);
  } catch (const ScenarioError&) {
    return true;
  }
  return false;
}

static std::string rejection(const std::string& text) {
  try {
    Scenario s = parse_scenario_text(text, "inline");
    predict(s, build_wire(s));
  } catch (const ScenarioError& error) {
    return error.what();
  }
  return "";
}

static const char* kPrologue =
    "start 200us\nend 400us\nlag 0 1us\nlag 1 1us\nlag 2 1us\n"
    "instruments 0 100 16\ninstruments 1 20000 16\ninstruments 2 40000 16\n";

// ============================================================================
// CRC and checksums
// ============================================================================

static void test_checksums() {
  const uint8_t digits[] = "123456789";
  CHECK(crc32(digits, 9) == 0xCBF43926);
  CHECK(crc16_ccitt(digits, 9) == 0x29B1);

  LineAddress address = Scenario().address[3];
  Bytes payload(100);
  for (size_t i = 0; i < payload.size(); ++i) payload[i] = uint8_t(i * 7);
  FrameOptions options;
  Bytes frame = build_frame(address, payload, options);
  CHECK(frame.size() == size_t(8 + 14 + 20 + 8 + 100 + 4));
  CHECK(frame[7] == 0xD5 && frame[8] == 0x01 && frame[9] == 0x00 && frame[10] == 0x5E);
  CHECK(frame[11] == ((address.group_ip >> 16) & 0x7F));
  CHECK(crc32(&frame[8], frame.size() - 8) == 0x2144DF1C);
  CHECK(ip_checksum(&frame[22], 20) == 0);

  Bytes udp(frame.begin() + 42, frame.end() - 4);
  uint16_t stored = uint16_t(udp[6] << 8 | udp[7]);
  udp[6] = udp[7] = 0;
  CHECK(udp_checksum(address.source_ip, address.group_ip, udp.data(), udp.size()) == stored);

  options.bad_fcs = true;
  Bytes bad = build_frame(address, payload, options);
  CHECK(crc32(&bad[8], bad.size() - 8) != 0x2144DF1C);
  options.bad_fcs = false;
  options.bad_ip_checksum = true;
  bad = build_frame(address, payload, options);
  CHECK(ip_checksum(&bad[22], 20) != 0);
}

// ============================================================================
// Templates and decoding
// ============================================================================

static Decoded decode_text(const std::string& message_list) {
  Scenario s = parse_scenario_text(std::string(kPrologue) + "packet 0 1 at 210us " +
                                       message_list + "\n", "inline");
  return decode_packet(s.packets[0].payload);
}

static void test_decoding() {
  Bytes entry(8);
  entry[0] = 0x80;
  entry[1] = 0xFE;
  entry[2] = 0xFF;
  entry[4] = 0x12;
  entry[5] = 0x34;
  FieldDescriptor byte_signed{0, true, 1, 0};
  FieldDescriptor half_signed{0, true, 2, 1};
  FieldDescriptor half_unsigned{0, false, 2, 1};
  FieldDescriptor word{0, true, 3, 2};
  FieldDescriptor constant{3, false, 0, 5};
  CHECK(read_field(entry, 0, byte_signed) == 0xFFFFFF80);
  CHECK(read_field(entry, 0, half_signed) == 0xFFFFFFFE);
  CHECK(read_field(entry, 0, half_unsigned) == 0xFFFE);
  CHECK(read_field(entry, 0, word) == 0x341200FF);
  CHECK(read_field(entry, 0, constant) == 3);

  TemplateRow trade = template_row(1, 1, 2);
  CHECK(trade.valid && trade.group && trade.field[kLevel].width == 0);
  CHECK(trade.field[kOrders].offset == 20 && trade.field[kAction].offset == 22);
  TemplateRow snapshot = template_row(1, 1, 3);
  CHECK(snapshot.field[kAction].width == 0 && snapshot.field[kAction].constant == 3);
  CHECK(snapshot.field[kPrice].offset == 12 && snapshot.field[kPrice].is_signed);
  CHECK(!template_row(1, 2, 1).valid && !template_row(2, 1, 1).valid);
  CHECK(!template_row(1, 1, 5).valid && template_row(1, 1, 4).valid);

  Decoded d = decode_text("t1 100 101 / t3 102 / t4 / t2 103");
  CHECK(!d.malformed && d.entries.size() == 4 && d.messages == 4);
  CHECK(d.entries[0].offset == 12 + 32 && d.entries[1].offset == 12 + 64);
  CHECK(d.entries[2].template_id == 3 && d.entries[2].length == 40);
  CHECK(d.entries[3].index == 3 && d.entries[3].instrument == 103);
  CHECK(d.entries[2].field[kAction] == 3);

  d = decode_text("t1 100 / t9 101 102 / t1:v2 103 / t1:s2 104 / t2 105");
  CHECK(!d.malformed && d.skipped == 3 && d.entries.size() == 2);
  CHECK(d.entries[1].instrument == 105 && d.entries[1].index == 1);

  CHECK(decode_text("t1 100 / t1:size20 101 / t1 102").malformed);
  CHECK(decode_text("t1 100 / t1:size20 101 / t1 102").entries.size() == 1);
  CHECK(decode_text("t1 100 / t1:count3 101").entries.size() == 2);
  CHECK(decode_text("t1 100 / t1:count3 101").malformed);
  CHECK(decode_text("t1:bl18 100").malformed);
  CHECK(decode_text("t1:el31 100").malformed);
  CHECK(decode_text("t4:bl21").malformed);
  CHECK(decode_text("t1 100 / t1:size999 101").malformed);
  CHECK(decode_text("t1 100 / t1:size999 101").entries.size() == 2);
  CHECK(decode_text("t1 100 / t1:count0 / t2 101").entries.size() == 2);
  CHECK(!decode_text("t1 100 / t1:count0 / t2 101").malformed);

  // emission byte: entry byte 27, or a later field end inside the entry
  TemplateRow book = template_row(1, 1, 1);
  CHECK(emission_byte(book, 32) == 27 && emission_byte(book, 255) == 27);
  TemplateRow wide = book;
  wide.field[kSize].offset = 40;
  CHECK(emission_byte(wide, 48) == 43 && emission_byte(wide, 43) == 27);
  CHECK(read_field(Bytes(64, 0xFF), 0, wide.field[kSize], 43) == 0);
  FieldDescriptor negative{0xFE, true, 0, 0};
  CHECK(read_field(entry, 0, negative) == 0xFFFFFFFE);

  d = decode_text("t1:el40:bl30:pad7 100 101 / t2 102");
  CHECK(!d.malformed && d.entries.size() == 3);
  CHECK(d.entries[1].offset == 12 + 10 + 30 + 3 + 40);
  CHECK(d.entries[2].offset == 12 + 10 + 30 + 3 + 80 + 7 + 32);
}

// ============================================================================
// Sequence table
// ============================================================================

static void test_verdicts() {
  Table t;
  t.at(10).owner = 1;
  t.at(10).subscribed = true;
  t.at(11).owner = 1;
  std::vector<LogEntry> log;
  CHECK(t.lookup(10, 5, 1, false, &log) == kDeliver);
  CHECK(t.lookup(10, 6, 1, false, &log) == kDeliver);
  CHECK(t.lookup(10, 9, 1, false, &log) == kDeliverGap);
  CHECK(t.lookup(10, 9, 1, false, &log) == kDuplicate);
  CHECK(t.lookup(10, 7, 1, false, &log) == kDuplicate);
  CHECK(t.lookup(10, 7, 1, true, &log) == kDeliverLate);
  CHECK(t.at(10).seq == 9 && log.size() == 3);
  CHECK(t.lookup(10, 5, 0, false, &log) == kForeign);
  CHECK(t.lookup(kTableSize, 1, 1, false, &log) == kForeign);
  CHECK(t.lookup(12, 1, 1, false, &log) == kForeign);
  CHECK(log.size() == 3);
  CHECK(t.lookup(11, 3, 1, false, &log) == kUnsubscribed);
  CHECK(t.at(11).seen && t.at(11).seq == 3 && log.size() == 4);
  CHECK(t.lookup(11, 3, 1, true, &log) == kUnsubscribed);
  CHECK(t.lookup(11, 2, 1, false, &log) == kDuplicate);
  CHECK(verdict_flags(kDeliverGap) == kFlagGap && verdict_flags(kDeliverLate) == kFlagLate);
  CHECK(verdict_flags(kDeliver) == 0);
}

static void test_restore() {
  Table t;
  t.at(20).owner = 0;
  t.at(20).subscribed = true;
  t.at(21).owner = 0;
  t.at(21).subscribed = true;
  t.lookup(20, 99, 0, false, nullptr);

  // undone in reverse, back to unseen for 21
  std::vector<LogEntry> log;
  t.lookup(20, 100, 0, false, &log);
  t.lookup(21, 7, 0, false, &log);
  t.lookup(20, 101, 0, false, &log);
  t.restore(log);
  CHECK(t.at(20).seq == 99 && t.at(20).seen);
  CHECK(!t.at(21).seen && t.at(21).seq == 0);

  // a later write makes the restore a no-op
  log.clear();
  t.lookup(20, 100, 0, false, &log);
  t.lookup(20, 104, 0, false, nullptr);
  t.restore(log);
  CHECK(t.at(20).seq == 104);

  // subscribed and owner stay as they are now
  log.clear();
  t.lookup(21, 8, 0, false, &log);
  t.at(21).subscribed = false;
  t.at(21).owner = 2;
  t.restore(log);
  CHECK(!t.at(21).seen && !t.at(21).subscribed && t.at(21).owner == 2);
}

// ============================================================================
// Steering and envelope packing
// ============================================================================

static void test_steering() {
  Scenario s = parse_scenario_text(std::string(kPrologue) +
                                       "instruments 0 5 1 lane 3\ninstruments 0 16389 1 lane 3\n",
                                   "inline");
  CHECK(s.steering.at({0, 5 & kSteerMask}) == 3);
  CHECK(s.steering.count({0, 16389 & kSteerMask}) == 1 && s.steering.size() == 49);
  bool rejected = false;
  try {
    parse_scenario_text(std::string(kPrologue) +
                            "instruments 0 5 1 lane 3\ninstruments 0 16389 1 lane 4\n",
                        "inline");
  } catch (const ScenarioError&) {
    rejected = true;
  }
  CHECK(rejected);
  s = parse_scenario_text(std::string(kPrologue) + "instruments 1 300 6 lanes 2 4\n", "inline");
  CHECK(s.steering.at({1, 300}) == 2 && s.steering.at({1, 302}) == 4 && s.steering.at({1, 303}) == 2);
}

static uint8_t byte_of(const Envelope& e, int k) { return uint8_t(e.word[k / 4] >> (8 * (k % 4))); }

static void test_packing() {
  DecodedEntry entry;
  entry.index = 6;
  entry.template_id = 3;
  entry.instrument = 0x3FFFF;
  entry.seq = 0x01020304;
  for (int f = 0; f < 6; ++f) entry.field[f] = 0x11111111u * uint32_t(f + 1);
  entry.transact_time = 0x8877665544332211ull;
  Envelope e = data_envelope(2, 13, 0xA1B2C3D4, entry, kFlagGap | kFlagLineB);
  CHECK(byte_of(e, 0) == 1 && byte_of(e, 1) == 0x09 && byte_of(e, 2) == 2 && byte_of(e, 3) == 13);
  CHECK(byte_of(e, 4) == 0xD4 && byte_of(e, 7) == 0xA1);
  CHECK(byte_of(e, 8) == 0 && byte_of(e, 9) == 0 && byte_of(e, 10) == 3 && byte_of(e, 11) == 0);
  CHECK(byte_of(e, 12) == 0xFF && byte_of(e, 14) == 0x03 && byte_of(e, 16) == 0x04);
  CHECK(e.data(2) == 0x11111111 && e.data(7) == 0x66666666);
  CHECK(byte_of(e, 12 + 32) == 0x11 && byte_of(e, 12 + 39) == 0x88);
  CHECK(e.data(10) == 0 && e.data(11) == 6 && e.sequence() == 0);

  Envelope g = event_envelope(kKindGap, 1, 4, 77, 3);
  CHECK(g.kind() == 3 && g.flags() == 0 && g.channel() == 1 && g.lane() == 4);
  CHECK(g.packet() == 77 && g.data(0) == 3 && g.template_id() == 0);
  for (int k = 1; k < 12; ++k) CHECK(g.data(k) == 0);
}

// ============================================================================
// Compare tool
// ============================================================================

// Each event drop of a lane is carried by the first envelope decided more
// than the order tolerance after it, or else by the lane's last envelope.
static std::vector<Slot> ideal_capture(const Expected& e) {
  std::vector<Slot> slots;
  for (int lane = 0; lane < kLanes; ++lane) {
    uint32_t seq = 1;
    size_t first = slots.size();
    std::vector<Time> decided;
    for (const Record& r : e.lane[lane]) {
      if (r.optional) continue;
      decided.push_back(r.time_low);
      Slot s;
      s.lane = lane;
      s.envelope = r.envelope;
      s.envelope.word[0] = (s.envelope.word[0] & 0x00FFFFFF) | uint32_t(lane) << 24;
      if (r.envelope.kind() == kKindData) s.envelope.set_data(10, r.receive_low + 5);
      s.envelope.word[15] = seq;
      s.slot = (seq - 1) % uint32_t(e.ring[lane]);
      s.time = r.last_byte ? r.last_byte + 400 : r.time_high + 1000;
      s.line = int(slots.size()) + 1;
      slots.push_back(s);
      ++seq;
    }
    for (Time drop : e.event_drops[lane]) {
      if (slots.size() == first) break;
      size_t k = 0;
      while (k + 1 < decided.size() && decided[k] <= drop + kOrderTolerance) ++k;
      slots[first + k].envelope.word[2] += 1;
    }
  }
  return slots;
}

static int lane_failures(const Expected& e, const std::vector<Slot>& slots) {
  int failures = 0;
  for (int lane = 0; lane < kLanes; ++lane) {
    int envelopes = 0, dropped = 0;
    failures += !check_lane(e, lane, slots, &envelopes, &dropped).empty();
  }
  return failures;
}

static void renumber(std::vector<Slot>& slots, int lane, const Expected& e) {
  uint32_t seq = 1;
  for (Slot& s : slots)
    if (s.lane == lane) {
      s.envelope.word[15] = seq;
      s.slot = (seq - 1) % uint32_t(e.ring[lane]);
      ++seq;
    }
}

static Expected generate(const std::string& cases, const std::string& name) {
  Scenario s = parse_scenario(cases + "/" + name + ".scn");
  Wire wire = build_wire(s);
  Prediction p = predict(s, wire);
  std::string directory = scratch + "/" + name;
  write_outputs(directory, s, wire, p);
  return read_expected(directory);
}

static size_t find_slot(const std::vector<Slot>& slots, std::function<bool(const Slot&)> match) {
  for (size_t i = 0; i < slots.size(); ++i)
    if (match(slots[i])) return i;
  return slots.size();
}

static void test_compare(const std::string& cases) {
  Expected e = generate(cases, "fcs_first");
  std::vector<Slot> good = ideal_capture(e);
  CHECK(lane_failures(e, good) == 0);

  // cross-channel interleaving is free
  {
    std::vector<Slot> s = good;
    size_t a = find_slot(s, [](const Slot& x) { return x.lane == 8 && x.envelope.channel() == 2; });
    size_t b = a + 1;
    while (b < s.size() && (s[b].lane != 8 || s[b].envelope.channel() == 2)) ++b;
    std::swap(s[a], s[b]);
    renumber(s, 8, e);
    CHECK_MSG(lane_failures(e, s) == 0, "channels interleave freely");
  }

  // each fault must be seen
  auto mutate = [&](const char* what, std::function<void(std::vector<Slot>&)> change) {
    std::vector<Slot> s = good;
    change(s);
    CHECK_MSG(lane_failures(e, s) == 1, std::string("compare catches ") + what);
  };
  mutate("a missing envelope", [&](std::vector<Slot>& s) {
    s.erase(s.begin() + long(find_slot(s, [](const Slot& x) { return x.lane == 3 && x.envelope.kind() == 1; })));
    renumber(s, 3, e);
  });
  mutate("a duplicate envelope", [&](std::vector<Slot>& s) {
    size_t i = find_slot(s, [](const Slot& x) { return x.lane == 3 && x.envelope.kind() == 1; });
    s.insert(s.begin() + long(i) + 1, s[i]);
    renumber(s, 3, e);
  });
  mutate("a sequence word out of step", [&](std::vector<Slot>& s) { s[40].envelope.word[15] += 1; });
  mutate("a slot that does not match its sequence word", [&](std::vector<Slot>& s) { s[41].slot += 1; });
  mutate("a changed field", [&](std::vector<Slot>& s) { s[42].envelope.word[5] ^= 0x100; });
  mutate("a changed flag", [&](std::vector<Slot>& s) { s[43].envelope.word[0] ^= kFlagLate << 8; });
  mutate("a receive time outside its window", [&](std::vector<Slot>& s) {
    size_t i = find_slot(s, [](const Slot& x) { return x.envelope.kind() == 1; });
    s[i].envelope.word[13] += kReceiveToSfd - kReceiveFromSfd + 1;
  });
  mutate("a late envelope", [&](std::vector<Slot>& s) {
    size_t i = find_slot(s, [](const Slot& x) { return x.envelope.kind() == 1 && !(x.envelope.flags() & kFlagReissue); });
    s[i].time += 400;
  });
  mutate("an unexplained dropped count", [&](std::vector<Slot>& s) { s[44].envelope.word[2] |= 1; });
  mutate("a retract after its reissued entries", [&](std::vector<Slot>& s) {
    size_t r = find_slot(s, [](const Slot& x) { return x.lane == 9 && x.envelope.kind() == kKindRetract; });
    Envelope retract = s[r].envelope;
    size_t q = find_slot(s, [&](const Slot& x) {
      return x.lane == 9 && (x.envelope.flags() & kFlagReissue) &&
             x.envelope.packet() == retract.packet() && x.envelope.channel() == retract.channel();
    });
    Slot moved = s[r];
    s.erase(s.begin() + long(r));
    s.insert(s.begin() + long(q), moved);
    renumber(s, 9, e);
  });
  mutate("an envelope far out of time order", [&](std::vector<Slot>& s) {
    size_t a = find_slot(s, [](const Slot& x) { return x.lane == 1 && x.envelope.kind() == 1; });
    size_t b = a;
    for (size_t i = a; i < s.size(); ++i)
      if (s[i].lane == 1) b = i;
    Slot moved = s[a];
    s.erase(s.begin() + long(a));
    s.insert(s.begin() + long(b), moved);
    renumber(s, 1, e);
  });

  // instrument order: a reissued entry placed after a newer live entry
  Expected r3 = generate(cases, "r3_reissue_order");
  std::vector<Slot> s = ideal_capture(r3);
  CHECK(lane_failures(r3, s) == 0);
  size_t old_entry = find_slot(s, [](const Slot& x) { return x.envelope.data(0) == 700 && x.envelope.data(1) == 100 && (x.envelope.flags() & kFlagReissue); });
  size_t new_entry = find_slot(s, [](const Slot& x) { return x.envelope.data(0) == 700 && x.envelope.data(1) == 101; });
  CHECK(old_entry < new_entry && new_entry < s.size());
  Slot moved = s[old_entry];
  s.erase(s.begin() + long(old_entry));
  s.insert(s.begin() + long(new_entry), moved);
  renumber(s, 6, r3);
  int envelopes = 0, dropped = 0;
  std::vector<std::string> errors = check_lane(r3, 6, s, &envelopes, &dropped);
  bool order_error = false;
  for (const std::string& text : errors) order_error |= text.find("not newer") != std::string::npos;
  CHECK_MSG(order_error, "compare catches an instrument delivered out of order");

  // counted drops only where the reader can stall
  Expected full = generate(cases, "full_lane");
  CHECK(full.drops_possible[5] && full.drops_possible[6] && !full.drops_possible[4]);
  std::vector<Slot> f = ideal_capture(full);
  size_t first = find_slot(f, [](const Slot& x) { return x.lane == 5 && x.envelope.packet() == 30; });
  f.erase(f.begin() + long(first), f.begin() + long(first) + 3);
  std::vector<Slot> uncounted = f;
  renumber(uncounted, 5, full);
  CHECK_MSG(lane_failures(full, uncounted) == 1, "compare catches uncounted drops");
  f[first].envelope.word[2] |= 3;
  renumber(f, 5, full);
  CHECK_MSG(lane_failures(full, f) == 0, "counted drops pass");
  f[first].envelope.word[2] += 1;
  CHECK_MSG(lane_failures(full, f) == 1, "compare catches an overcount");

  // two entries of one packet in one lane, swapped
  std::vector<Slot> w = ideal_capture(full);
  size_t a = find_slot(w, [](const Slot& x) { return x.lane == 5 && x.envelope.packet() == 3; });
  size_t b = a + 1;
  while (b < w.size() && (w[b].lane != 5 || w[b].envelope.packet() != 3)) ++b;
  CHECK(b < w.size());
  if (b < w.size()) {
    std::swap(w[a], w[b]);
    renumber(w, 5, full);
    CHECK_MSG(lane_failures(full, w) == 1, "compare catches two entries of one packet swapped");
  }
}

// Events beyond the 32 event words, and beyond 16 held events for a lane
// without host room, are dropped and counted in each lane of their mask.
static void test_event_limits(const std::string& cases) {
  Expected e = generate(cases, "event_reserve_full");
  std::vector<Slot> good = ideal_capture(e);
  CHECK_MSG(lane_failures(e, good) == 0, "event_reserve_full: 32 events and 7 drops pass");
  CHECK(e.event_drops[0].size() == 7 && e.event_drops[15].size() == 7);
  int optional = 0;
  for (const Record& r : e.lane[4]) optional += r.optional;
  CHECK_MSG(optional == 3, "event_reserve_full: the eleventh round is optional");

  auto gap = [](const Slot& x, int lane, uint32_t packet) {
    return x.lane == lane && x.envelope.kind() == kKindGap && x.envelope.packet() == packet;
  };
  {
    std::vector<Slot> s = good;
    size_t i = find_slot(s, [&](const Slot& x) { return gap(x, 2, 3023); });
    CHECK(i < s.size());
    if (i < s.size()) {
      s[i].envelope.word[1] = 3025;
      Slot again = s[i];
      s.insert(s.begin() + long(i) + 1, again);
      renumber(s, 2, e);
      CHECK_MSG(lane_failures(e, s) == 1, "compare catches an event word given to two events");
    }
  }
  {
    std::vector<Slot> s = good;
    size_t i = find_slot(s, [&](const Slot& x) { return gap(x, 6, 3023); });
    if (i < s.size()) {
      Slot later = s[i];
      later.envelope.word[1] = 1027;
      later.envelope.word[0] = (later.envelope.word[0] & 0xFF00FFFF);
      s.insert(s.begin() + long(i) + 1, later);
      renumber(s, 6, e);
    }
    CHECK_MSG(lane_failures(e, s) == 1, "compare catches a dropped event that is delivered");
  }
  {
    std::vector<Slot> s = good;
    for (Slot& x : s)
      if (x.lane == 9 && (x.envelope.word[2] & 0xFFFF) != 0) {
        x.envelope.word[2] -= 1;
        break;
      }
    CHECK_MSG(lane_failures(e, s) == 1, "compare catches an event drop that is not counted");
  }

  // a stopped lane that takes a seventeenth event counts one drop less
  Expected stopped = generate(cases, "event_stopped_limit");
  std::vector<Slot> held = ideal_capture(stopped);
  CHECK_MSG(lane_failures(stopped, held) == 0, "event_stopped_limit: 16 events and 4 drops pass");
  const Record* extra = nullptr;
  for (const Record& r : stopped.lane[5])
    if (r.optional) extra = &r;
  size_t last = held.size();
  for (size_t k = 0; k < held.size(); ++k)
    if (held[k].lane == 5) last = k;
  CHECK(extra && last < held.size());
  if (extra && last < held.size()) {
    Slot seventeenth = held[last];
    seventeenth.envelope = extra->envelope;
    held.insert(held.begin() + long(last) + 1, seventeenth);
    for (Slot& x : held)
      if (x.lane == 5 && (x.envelope.word[2] & 0xFFFF) != 0) {
        x.envelope.word[2] -= 1;
        break;
      }
    renumber(held, 5, stopped);
    CHECK_MSG(lane_failures(stopped, held) == 1, "compare catches a seventeenth event in a stopped lane");
  }
}

// Receive window edges, the lane reset marker and drops of optional
// envelopes in a lane without drops.
static size_t first_data(const std::vector<Slot>& slots, int lane) {
  return find_slot(slots, [&](const Slot& x) { return x.lane == lane && x.envelope.kind() == kKindData; });
}

static const Record* record_of(const Expected& e, const Slot& slot) {
  for (const Record& r : e.lane[slot.lane]) {
    bool same = r.envelope.kind() == slot.envelope.kind();
    for (int k = 1; k < 15 && same; ++k) same = k == 13 || r.envelope.word[k] == slot.envelope.word[k];
    if (same) return &r;
  }
  return nullptr;
}

static void test_receive_window(const std::string& cases) {
  Scenario s = parse_scenario(cases + "/gap_single.scn");
  Wire wire = build_wire(s);
  Prediction p = predict(s, wire);
  int checked = 0, wrong = 0;
  for (const Record& r : p.records) {
    if (r.envelope.kind() != kKindData) continue;
    int side = (r.envelope.flags() & kFlagLineB) ? 1 : 0;
    for (const Copy& copy : wire.copies)
      if (copy.channel == r.envelope.channel() && copy.side == side &&
          copy.header_seq == r.envelope.packet()) {
        ++checked;
        wrong += r.receive_low != uint32_t(copy.sfd() - 7) || r.receive_high != uint32_t(copy.sfd() + 27);
        break;
      }
  }
  CHECK(checked > 400 && wrong == 0);

  Expected e = generate(cases, "gap_single");
  std::vector<Slot> good = ideal_capture(e);
  size_t i = first_data(good, 2);
  const Record* r = i < good.size() ? record_of(e, good[i]) : nullptr;
  CHECK(r != nullptr);
  if (!r) return;
  auto with_time = [&](uint32_t when) {
    std::vector<Slot> slots = good;
    slots[i].envelope.set_data(10, when);
    return lane_failures(e, slots);
  };
  CHECK_MSG(with_time(r->receive_low) == 0, "receive time at the window's low edge");
  CHECK_MSG(with_time(r->receive_high) == 0, "receive time at the window's high edge");
  CHECK_MSG(with_time(r->receive_low - 1) == 1, "compare catches a receive time 1 ns early");
  CHECK_MSG(with_time(r->receive_high + 1) == 1, "compare catches a receive time 1 ns late");
}

static void test_lane_reset(const std::string& cases) {
  Expected e = generate(cases, "reset_link");
  std::vector<Slot> good = ideal_capture(e);
  CHECK(lane_failures(e, good) == 0);

  // the bridge restarts lane 4 in the middle of the run
  size_t at = good.size();
  int seen = 0;
  for (size_t k = 0; k < good.size(); ++k)
    if (good[k].lane == 4 && ++seen == 40) at = k;
  CHECK(at < good.size());
  if (at >= good.size()) return;
  auto restarted = [&](bool marker) {
    std::vector<Slot> slots = good;
    uint32_t seq = 1;
    for (size_t k = at; k < slots.size(); ++k)
      if (slots[k].lane == 4) {
        slots[k].envelope.word[15] = seq;
        slots[k].slot = (seq - 1) % uint32_t(e.ring[4]);
        ++seq;
      }
    if (marker) {
      Slot reset;
      reset.reset = true;
      reset.lane = 4;
      slots.insert(slots.begin() + long(at), reset);
    }
    return slots;
  };
  CHECK_MSG(lane_failures(e, restarted(true)) == 0, "lane count restarts at the lane reset record");
  CHECK_MSG(lane_failures(e, restarted(false)) == 1, "compare catches a restart without its record");

  // optional envelopes left out may be counted as drops, and no more
  int optional = 0;
  for (const Record& r : e.lane[4]) optional += r.optional && r.envelope.kind() == kKindData;
  CHECK(optional > 2 && !e.drops_possible[4]);
  std::vector<Slot> counted = good;
  size_t last = counted.size();
  for (size_t k = 0; k < counted.size(); ++k)
    if (counted[k].lane == 4) last = k;
  counted[last].envelope.word[2] |= uint32_t(optional);
  CHECK_MSG(lane_failures(e, counted) == 0, "drops of optional envelopes are allowed");
  counted[last].envelope.word[2] += 1;
  CHECK_MSG(lane_failures(e, counted) == 1, "compare catches more drops than optional envelopes");
}

// Each counterexample scenario must fail the compare when the lanes show
// what the draft rule of the protocol model would have produced.
static void test_counterexamples(const std::string& cases) {
  auto is = [](uint32_t instrument, uint32_t seq, int flag) {
    return [=](const Slot& x) {
      return x.envelope.kind() == kKindData && x.envelope.data(0) == instrument &&
             x.envelope.data(1) == seq && (flag < 0 || (x.envelope.flags() & flag));
    };
  };

  // S1: X:1 dropped as a duplicate after X:3 of the next packet
  Expected s1 = generate(cases, "s1_check_order");
  std::vector<Slot> s = ideal_capture(s1);
  CHECK(lane_failures(s1, s) == 0);
  size_t i = find_slot(s, is(901, 1, kFlagLate));
  CHECK(i < s.size());
  if (i < s.size()) {
    int lane = s[i].lane;
    s.erase(s.begin() + long(i));
    renumber(s, lane, s1);
    CHECK_MSG(lane_failures(s1, s) == 1, "s1_check_order fails when X:1 is dropped");
  }

  // S2: the undo ran before the open lookup, so the reissue is late
  Expected s2 = generate(cases, "s2_open_lookup");
  s = ideal_capture(s2);
  CHECK(lane_failures(s2, s) == 0);
  i = find_slot(s, is(600, 3, kFlagReissue));
  CHECK(i < s.size());
  if (i < s.size()) {
    s[i].envelope.word[0] |= uint32_t(kFlagLate) << 8;
    CHECK_MSG(lane_failures(s2, s) == 1, "s2_open_lookup fails on a late reissue");
  }

  // L4: the stopped lane keeps the token, so channel 1's reissued entries
  // come after its later live envelopes
  Expected l4 = generate(cases, "l4_token_stopped");
  s = ideal_capture(l4);
  CHECK(lane_failures(l4, s) == 0);
  i = find_slot(s, [](const Slot& x) {
    return x.envelope.channel() == 1 && (x.envelope.flags() & kFlagReissue);
  });
  CHECK(i < s.size());
  if (i < s.size()) {
    int lane = s[i].lane;
    Slot held = s[i];
    s.erase(s.begin() + long(i));
    size_t last = s.size();
    for (size_t k = 0; k < s.size(); ++k)
      if (s[k].lane == lane && s[k].envelope.channel() == 1) last = k;
    s.insert(s.begin() + long(last) + 1, held);
    renumber(s, lane, l4);
    CHECK_MSG(lane_failures(l4, s) == 1, "l4_token_stopped fails when the token waits for lane 7");
  }

  // two failed copies: an exact undo would deliver the reissued X:3 without
  // the gap flag, which the expectation does not allow
  Expected two = generate(cases, "two_failed_copies");
  s = ideal_capture(two);
  CHECK(lane_failures(two, s) == 0);
  i = find_slot(s, is(800, 3, kFlagReissue));
  CHECK(i < s.size());
  if (i < s.size()) {
    s[i].envelope.word[0] &= ~(uint32_t(kFlagGap) << 8);
    CHECK_MSG(lane_failures(two, s) == 1, "two_failed_copies fails on an exact undo");
  }

  // corrupted header: packet 6 without the spurious gap flag
  Expected corrupt = generate(cases, "corrupt_overlap");
  s = ideal_capture(corrupt);
  CHECK(lane_failures(corrupt, s) == 0);
  i = find_slot(s, [](const Slot& x) {
    return x.envelope.kind() == kKindData && x.envelope.channel() == 0 && x.envelope.packet() == 6;
  });
  CHECK(i < s.size());
  if (i < s.size()) {
    s[i].envelope.word[0] &= ~(uint32_t(kFlagGap) << 8);
    CHECK_MSG(lane_failures(corrupt, s) == 1, "corrupt_overlap fails without the gap flag");
  }

  // a held copy moved behind a later live packet, as a release by the gap
  // timeout would place it, one sent as a first copy, and a copy after the
  // demotion ended sent as a reissue
  Expected held = generate(cases, "silent_line_held");
  s = ideal_capture(held);
  CHECK(lane_failures(held, s) == 0);
  auto of_packet = [](uint32_t packet, int flags) {
    return [=](const Slot& x) {
      return x.envelope.kind() == kKindData && x.envelope.packet() == packet && x.envelope.flags() == flags;
    };
  };
  i = find_slot(s, of_packet(1004, kFlagReissue | kFlagLineB));
  CHECK(i < s.size());
  if (i < s.size()) {
    std::vector<Slot> timed = s;
    int lane = timed[i].lane;
    Slot moved = timed[i];
    timed.erase(timed.begin() + long(i));
    size_t after = find_slot(timed, [=](const Slot& x) {
      return x.lane == lane && x.envelope.packet() >= 1017 && !(x.envelope.flags() & kFlagReissue);
    });
    CHECK(after < timed.size());
    if (after < timed.size()) {
      timed.insert(timed.begin() + long(after) + 1, moved);
      renumber(timed, lane, held);
      CHECK_MSG(lane_failures(held, timed) == 1, "silent_line_held fails when 1004 waits for the gap timeout");
    }
  }
  i = find_slot(s, of_packet(1005, kFlagReissue | kFlagLineB));
  CHECK(i < s.size());
  if (i < s.size()) {
    std::vector<Slot> first = s;
    first[i].envelope.word[0] &= ~(uint32_t(kFlagReissue) << 8);
    CHECK_MSG(lane_failures(held, first) == 1, "silent_line_held fails when 1005 goes first");
  }
  i = find_slot(s, of_packet(1006, kFlagLineB));
  CHECK(i < s.size());
  if (i < s.size()) {
    s[i].envelope.word[0] |= uint32_t(kFlagReissue) << 8;
    CHECK_MSG(lane_failures(held, s) == 1, "silent_line_held fails when 1006 is reissued");
  }

  // the repeat of 5 reissued in place of B's failed copy, not lost to a gap
  Expected bad = generate(cases, "repeat_standby_bad");
  s = ideal_capture(bad);
  CHECK(lane_failures(bad, s) == 0);
  i = find_slot(s, of_packet(5, kFlagReissue));
  CHECK(i < s.size());
  if (i < s.size()) {
    int lane = s[i].lane;
    std::vector<Slot> lost = s;
    lost.erase(lost.begin() + long(i));
    renumber(lost, lane, bad);
    CHECK_MSG(lane_failures(bad, lost) == 1, "repeat_standby_bad fails when a reissued entry of 5 is missing");
    s[i].envelope = event_envelope(kKindGap, 0, lane, 5, 1);
    CHECK_MSG(lane_failures(bad, s) == 1, "repeat_standby_bad fails on a gap of 5");
  }
}

static void write_capture(const std::string& path, const std::vector<Slot>& slots, uint32_t offset,
                          const char* extra) {
  FILE* f = std::fopen(path.c_str(), "w");
  std::fprintf(f, "3 %x\n", offset);
  for (const Slot& s : slots) {
    std::fprintf(f, "1 %x %x %llx", s.lane, s.slot, static_cast<unsigned long long>(s.time));
    for (int k = 0; k < 16; ++k)
      std::fprintf(f, " %x", s.envelope.word[k] + (k == 13 && s.envelope.kind() == 1 ? offset : 0));
    std::fprintf(f, "\n");
  }
  std::fputs(extra, f);
  std::fclose(f);
}

static void test_compare_files(const std::string& cases) {
  Expected e = generate(cases, "gap_double");
  std::string directory = scratch + "/gap_double";
  std::ostringstream out;
  write_capture(directory + "/capture.txt", ideal_capture(e), 0x12345678, "");
  CHECK(compare(directory, directory, out) == 0);
  CHECK(out.str().find("16 passed, 0 failed") != std::string::npos);
  write_capture(directory + "/capture.txt", ideal_capture(e), 0x12345678, "1 4 zz\n");
  std::ostringstream bad;
  CHECK(compare(directory, directory, bad) == 1);
  CHECK(bad.str().find("cannot parse") != std::string::npos);
  std::ostringstream missing;
  CHECK(compare(directory, scratch + "/nowhere", missing) == 1);
}

// ============================================================================
// Guards
// ============================================================================

static void test_guards() {
  std::string base = std::string(kPrologue) +
                     "traffic 0 from 230us count 6 every 10us size 300 templates 1 pool 100 16\n";
  CHECK(!rejects(base));
  CHECK(!rejects(base + "unsubscribe 100 at 236us\n"));
  CHECK_MSG(rejects(base + "unsubscribe 100 at 230.9us\n"), "subscription change close to an entry");
  CHECK_MSG(rejects(base + "lag 0 0.3us\nfault 0 3 A lost\n"), "copies closer than the line guard");
  CHECK_MSG(rejects(base + "packet 0 7 at 281us t1 100\n"), "overlapping frames");
  CHECK_MSG(rejects(std::string(kPrologue) + "start 20us\n"), "set-up allowance");
  CHECK_MSG(rejects(base + "fault 0 3 A fcs\nlag 0 2.4us\n"), "standby arriving at the failure");
  // reset write at 284.5 us, end 292.692 us, first group write 2.5 us later
  CHECK_MSG(rejects(base + "reset sys at 284us for 1us\npacket 0 7 at 285us t1 101\n"),
            "frame within 2 us of the write of a sys_clk reset");
  CHECK(!rejects(base + "reset sys at 284us for 1us\npacket 0 7 at 290us t1 101\n"));
  CHECK_MSG(rejects(base + "reset sys at 284us for 1us\npacket 0 7 at 293us t1 101\n"),
            "frame while the groups are written again after a sys_clk reset");
  // sync at 284 + 0.5 + 8.192 + 39 x 0.5 + 3 = 315.192 us, header 432 ns in
  CHECK_MSG(rejects(base + "reset sys at 284us for 1us\npacket 0 7 at 316.5us t1 101\n"),
            "frame within 2 us of the sync after 39 register requests");
  CHECK(!rejects(base + "reset sys at 284us for 1us\npacket 0 7 at 317.5us t1 101\n"));
  CHECK_MSG(rejects(base + "reset sys at 284us for 1us\npacket 0 7 at 317.5us t1 108\n"),
            "instrument used again after a reset left its word undetermined");
  CHECK_MSG(rejects(base + "reset rx 0 A at 251us for 1us\n"), "frame while a line's table is rebuilt");
  CHECK(!rejects(base + "reset rx 0 A at 256us for 1us\n"));
  CHECK_MSG(rejects(base + "reset decode at 248us for 1us\n"), "frame at the end of a decode_clk reset");
  CHECK_MSG(rejects(base + "owner 999 0 sub\npacket 0 7 at 300us t1 999\n"), "delivery without a steering entry");
  CHECK_MSG(rejects(base + "enables 0 3 at 245us\n"), "ENABLES with demotion off");
  CHECK(!rejects(base + "enables 0 6 at 245us\n"));
  CHECK_MSG(rejects(base + "enables 0 6 at 251us\n"), "line taken out of use near a header");
}

// ============================================================================
// Standby slots and reissue windows
// ============================================================================

static Time reissue_window(const Prediction& p, int c) {
  for (const Record& r : p.records)
    if (r.envelope.channel() == c && (r.envelope.flags() & kFlagReissue)) return r.time_high - r.time_low;
  return -1;
}

static void test_reissue_sharing() {
  // A demoted line that leads by 20 us needs a slot for every copy in
  // flight on the other line, so one channel still runs out of slots.
  std::string lead = std::string(kPrologue) + "lag 0 20us\n" +
                     "traffic 0 from 230us count 40 every 1.5us size 200 templates 1 pool 100 16\n" +
                     "fault 0 2 A fcs\n";
  CHECK_MSG(rejects(lead), "five standby copies of one channel");

  // Channel 0's reissue of 44 entries waits for the replay of its own failed
  // copy, which ended 1 us before B's standby copy.
  std::string base = std::string(kPrologue) +
                     "traffic 0 from 230us count 2 every 20us size 1452 templates 1 pool 100 16\n" +
                     "traffic 1 from 231us count 2 every 20us size 1452 templates 1 pool 20000 16\n" +
                     "fault 0 2 A fcs\n";
  Scenario alone = parse_scenario_text(base, "alone");
  Time window_alone = reissue_window(predict(alone, build_wire(alone)), 0);
  Time replay = kReplayBase + 44 * kReplayPerRestore;
  CHECK_MSG(window_alone == replay - 1000 + kReissueBase + 44 * kReissuePerEntry,
            "reissue window of 44 entries after the replay of 44 writes");

  // Credits are granted in turn, so channel 1's reissue, queued 1 us after
  // channel 0's, widens channel 0's window by its own entries, and channel
  // 0's open reissue adds its entries to channel 1's window.
  Scenario shared = parse_scenario_text(base + "fault 1 2 A fcs\n", "shared");
  Prediction both = predict(shared, build_wire(shared));
  CHECK_MSG(reissue_window(both, 0) == window_alone + 44 * kReissuePerEntry,
            "a later reissue of another channel widens an open window");
  CHECK_MSG(reissue_window(both, 1) == window_alone + 44 * kReissuePerEntry,
            "an open reissue of another channel widens a new window");

  // A second failure of channel 0 inside the window, on line B since the
  // reissue demotes A, replays its log first.
  std::string twice = std::string(kPrologue) +
                      "traffic 0 from 230us count 1 size 1452 templates 1 pool 100 4\n" +
                      "traffic 0 from 250us count 1 size 1452 templates 1 pool 104 4\n" +
                      "traffic 0 from 262.8us count 1 size 1452 templates 1 pool 108 4\n" +
                      "fault 0 2 A fcs\nfault 0 3 A delay 2us\nfault 0 3 B fcs\n";
  Scenario again = parse_scenario_text(twice, "again");
  Time window_again = reissue_window(predict(again, build_wire(again)), 0);
  CHECK_MSG(window_again == window_alone + replay,
            "a failure of the same channel widens its open window by the replay");

  // A reissue of 10 entries is bound by its decoding, one beat in three
  // decode_clk cycles, rather than by its checks.
  std::string small = std::string(kPrologue) +
                      "traffic 0 from 230us count 2 every 20us size 364 templates 1 pool 100 16\n" +
                      "fault 0 2 A fcs\n";
  Scenario short_copy = parse_scenario_text(small, "short");
  Wire short_wire = build_wire(short_copy);
  Time beats = 0;
  for (const Copy& copy : short_wire.copies)
    if (copy.channel == 0 && copy.header_seq == 2 && copy.side == 1) beats = (copy.forwarded() + 3) / 4;
  Time window_short = reissue_window(predict(short_copy, short_wire), 0);
  CHECK_MSG(beats > 0 && window_short == kSlotReleaseBase + kSlotReleasePerBeat * beats + kReissueBase,
            "a short reissue's window ends a base after its release bound");
}

// ============================================================================
// Reissue windows under a live load
// ============================================================================

// Channel 0's 44-entry packet 2 fails on A with B's copy 1 us behind, and
// channels 1 and 2 send `loaded` wire-rate packets from 230 us beside it.
static std::string reissue_under_load(int loaded) {
  std::string text = std::string(kPrologue) +
                     "traffic 0 from 230us count 2 every 20us size 1452 templates 1 pool 100 16\n"
                     "fault 0 2 A fcs\n";
  if (loaded > 0)
    for (int c = 1; c <= 2; ++c)
      text += "traffic " + std::to_string(c) + " from 230us count " + std::to_string(loaded) +
              " wire size 1452 templates 1 pool " + std::to_string(20000 * c) + " 16\n";
  return text;
}

static Expected generate_text(const std::string& text, const std::string& name) {
  Scenario s = parse_scenario_text(text, name);
  Wire wire = build_wire(s);
  Prediction p = predict(s, wire);
  std::string directory = scratch + "/" + name;
  write_outputs(directory, s, wire, p);
  return read_expected(directory);
}

static void test_live_load() {
  Time replay = kReplayBase + 44 * kReplayPerRestore;
  Time quiet = replay - 1000 + kReissueBase + 44 * kReissuePerEntry;
  Time loaded = replay - 1000 + kReissueBaseLoaded + 44 * kReissuePerEntryLoaded;

  // Channel 0 alone stays below the quiet threshold.
  Scenario alone = parse_scenario_text(reissue_under_load(0), "alone");
  Prediction p = predict(alone, build_wire(alone));
  CHECK_MSG(reissue_window(p, 0) == quiet && p.counts["reissues_loaded"] == 0,
            "a reissue on a quiet link takes the quiet figure");

  // Two more channels at wire rate for 94 us load the link for the whole
  // window, so every step takes the loaded figure.
  Scenario busy = parse_scenario_text(reissue_under_load(8), "busy");
  p = predict(busy, build_wire(busy));
  CHECK_MSG(reissue_window(p, 0) == loaded && p.counts["reissues_loaded"] == 1,
            "a reissue beside two wire-rate channels takes the loaded figure");

  // With 47 us of wire-rate load the window starts loaded and ends quiet.
  Scenario part = parse_scenario_text(reissue_under_load(4), "part");
  p = predict(part, build_wire(part));
  Time window = reissue_window(p, 0);
  CHECK_MSG(window > quiet + 5 * kReissuePerEntryLoaded && window < loaded - 10 * kReissuePerEntryLoaded,
            "a load that ends inside the window: " + std::to_string(window) + " ns");

  // Live envelopes of channel 0 decided after the quiet edge may come
  // before a reissued entry under load, but not those decided more than the
  // order tolerance after the loaded edge.
  std::string text = reissue_under_load(8) + "instruments 0 200 16\n" +
                     "traffic 0 from 285us count 5 every 10us size 300 templates 1 pool 200 16\n";
  Expected e = generate_text(text, "reissue_order_loaded");
  std::vector<Slot> good = ideal_capture(e);
  CHECK(lane_failures(e, good) == 0);
  // the last reissued entry of its lane, so that no other entry of its
  // packet or instrument follows it there
  size_t reissued = good.size();
  for (size_t k = 0; k < good.size(); ++k)
    if (good[k].lane == 0 && good[k].envelope.kind() == kKindData && (good[k].envelope.flags() & kFlagReissue))
      reissued = k;
  // record_of leaves out word 0, so the failed copy's own envelope of the
  // entry would match first
  auto exact = [&](const Slot& x) -> const Record* {
    const Record* found = record_of(e, x);
    if (!found || found->envelope.flags() == x.envelope.flags()) return found;
    for (const Record& other : e.lane[x.lane])
      if (other.envelope.flags() == x.envelope.flags() && other.envelope.packet() == x.envelope.packet() &&
          other.envelope.data(0) == x.envelope.data(0) && other.envelope.data(1) == x.envelope.data(1))
        return &other;
    return nullptr;
  };
  const Record* r = reissued < good.size() ? exact(good[reissued]) : nullptr;
  CHECK(r != nullptr);
  if (!r) return;
  CHECK(r->time_high - r->time_low == loaded);
  Time quiet_edge = r->time_low + quiet;
  auto after = [&](Time low, Time high) {
    return find_slot(good, [&](const Slot& x) {
      const Record* live = exact(x);
      return x.lane == good[reissued].lane && x.envelope.channel() == 0 && x.envelope.packet() >= 3 &&
             live && live->time_low > low && live->time_low < high;
    });
  };
  auto moved_failures = [&](size_t behind) {
    std::vector<Slot> s = good;
    Slot moved = s[reissued];
    s.erase(s.begin() + long(reissued));
    s.insert(s.begin() + long(behind), moved);
    renumber(s, moved.lane, e);
    return lane_failures(e, s);
  };
  size_t early = after(quiet_edge + kOrderTolerance, r->time_high);
  size_t late = after(r->time_high + kOrderTolerance, r->time_high + 100000);
  CHECK(early < good.size() && late < good.size());
  if (early < good.size()) CHECK_MSG(moved_failures(early) == 0, "reissued entry after a live envelope inside its loaded window");
  if (late < good.size()) CHECK_MSG(moved_failures(late) == 1, "reissued entry after a live envelope beyond its loaded window");
}

// A demoted line on channel 0 fails packet 2 while B's copy passes, both
// lines lose 3, and A sends `held` more copies of eight entries back to back
// that wait in standby slots behind packet 3.
static std::string held_copies(int held) {
  return std::string(kPrologue) + "instruments 0 200 64\ntimeout 0 100us\n" +
         "traffic 0 from 230us count 2 every 10us size 300 templates 1 pool 100 8\n" +
         "fault 0 2 A fcs\nfault 0 2 B delay 4us\n" +
         "traffic 0 from 250us count 1 size 300 templates 1 pool 108 8\nfault 0 3 A lost\n" +
         "traffic 0 from 0us count " + std::to_string(held) + " wire size 300 templates 1 pool 200 " +
         std::to_string(8 * held) + "\n";
}

static void test_slot_sharing() {
  auto of_packet = [](const Prediction& p, uint32_t packet) {
    std::vector<const Record*> list;
    for (const Record& r : p.records)
      if (r.envelope.kind() == kKindData && r.envelope.channel() == 0 && r.envelope.packet() == packet)
        list.push_back(&r);
    return list;
  };

  // A is demoted by 2 and alone sends 3 to 6, then a bad 7 with B's copy
  // behind. A's good 4 releases the held 3 and ends the demotion, so 5 to 7
  // go first and B's copy of 7 finds a free slot and repairs it.
  std::string repair = std::string(kPrologue) + "instruments 0 200 56\ntimeout 0 100us\n" +
                       "traffic 0 from 230us count 2 every 10us size 300 templates 1 pool 100 8\n" +
                       "fault 0 2 A fcs\nfault 0 2 B delay 4us\n" +
                       "traffic 0 from 250us count 5 wire size 300 templates 1 pool 200 40\n" +
                       "fault 0 3-6 B lost\nfault 0 7 A fcs\n";
  std::string why = rejection(repair);
  CHECK_MSG(why.empty(), "demoted line's first copy repaired from the other line: " + why);
  if (why.empty()) {
    Scenario s = parse_scenario_text(repair, "repair");
    Prediction p = predict(s, build_wire(s));
    CHECK(p.counts["release_promotions"] == 1 && p.counts["overtaken_releases"] == 2);
    CHECK(p.counts["demoted_first_copies"] == 0 && p.counts["reissues"] == 3);
    CHECK(p.counts["packet_gaps"] == 0);
    for (uint32_t packet = 3; packet <= 4; ++packet) {
      std::vector<const Record*> list = of_packet(p, packet);
      CHECK_MSG(list.size() == 8, "A's held " + std::to_string(packet) + " delivered");
      for (const Record* r : list) CHECK(r->envelope.flags() == kFlagReissue);
    }
    for (uint32_t packet = 5; packet <= 6; ++packet) {
      std::vector<const Record*> list = of_packet(p, packet);
      CHECK_MSG(list.size() == 8, "A's " + std::to_string(packet) + " delivered");
      for (const Record* r : list)
        CHECK_MSG(r->envelope.flags() == 0, "A's " + std::to_string(packet) + " goes first");
    }
    int repaired = 0;
    for (const Record* r : of_packet(p, 7))
      repaired += r->envelope.flags() == (kFlagReissue | kFlagLineB);
    CHECK_MSG(repaired == 8, "A's failed 7 reissued from B's copy");
  }

  // Four held copies behind packet 3 take every slot, A's 8 goes first and
  // fails, and B's copy behind it finds no slot. That packet would be lost,
  // and the model rejects the scenario.
  std::string full = held_copies(4) +
                     "traffic 0 from 0us count 1 wire size 300 templates 1 pool 100 8\n" +
                     "fault 0 3-7 B lost\nfault 0 8 A fcs\n";
  why = rejection(full);
  CHECK_MSG(why.find("needs more than four standby slots") != std::string::npos,
            "other line's copy beside four held copies: " + why);

  // B stays silent after 2, so A's 3, alone, leaves at the gap timeout.
  // That release ends A's demotion although B has passed 2, and A's 4 to 7
  // go first without taking a slot.
  auto alone = [](int count) {
    return std::string("start 500us\nend 1000us\nlag 0 1us\n") +
           "instruments 0 200 308\ntimeout 0 1us\n" +
           "traffic 0 from 530us count 2 every 20us size 1452 templates 1 pool 200 88\n" +
           "fault 0 2 A fcs\nfault 0 2 B delay 13us\n" +
           "traffic 0 from 590us count " + std::to_string(count) +
           " every 13.3us size 1452 templates 1 pool 288 220\nfault 0 3-7 B lost\n";
  };
  for (int count = 4; count <= 5; ++count) {
    why = rejection(alone(count));
    CHECK_MSG(why.empty(), "copies of a demoted line after a release by the gap timeout: " + why);
    if (!why.empty()) continue;
    Scenario s = parse_scenario_text(alone(count), "alone");
    Prediction p = predict(s, build_wire(s));
    CHECK(p.counts["timeouts"] == 1 && p.counts["reissues"] == 1);
    CHECK_MSG(p.counts["demotions"] == 1 && p.counts["release_promotions"] == 1 &&
                  p.counts["demoted_first_copies"] == 0,
              "a release by the gap timeout ends the demotion");
  }

  // A repeat takes any free slot: B's 6 leads and fails while A's copy is
  // being stored in the third slot, and B's repeat takes the fourth.
  std::string repeat = held_copies(2) +
                       "traffic 0 from 0us count 1 wire size 300 templates 1 pool 216 8\n" +
                       "fault 0 3-5 B lost\nfault 0 6 A delay 2us\nfault 0 6 B fcs\n" +
                       "fault 0 6 B dup 3us\n";
  why = rejection(repeat);
  CHECK_MSG(why.empty(), "repeat beside three held slots: " + why);
  if (why.empty()) {
    Scenario s = parse_scenario_text(repeat, "repeat");
    Prediction p = predict(s, build_wire(s));
    CHECK_MSG(p.counts["repeats_kept"] == 1 && p.counts["repeats_dropped_full"] == 0,
              "a repeat takes the last free slot");
    int reissued = 0;
    for (const Record* r : of_packet(p, 6)) reissued += r->envelope.flags() == kFlagReissue;
    CHECK(reissued == 8 && p.counts["packet_gaps"] == 1);
  }
}

// Channel 0 sends an intact packet and then `failing` packets of 44 entries
// that fail on the leading line, 12.8 us apart. The lead changes line with
// every packet and the other copy follows 0.6 us behind, so the failing line
// is never the demoted one.
static std::string failing_run(int failing) {
  std::string text = "start 340us\nend " + std::to_string(520 + 13 * failing) + "us\ninstruments 0 100 " +
                     std::to_string(4 * (failing + 1)) + "\n";
  for (int k = 0; k <= failing; ++k) {
    char line[200];
    std::snprintf(line, sizeof line,
                  "traffic 0 from %.1fus count 1 size 1452 templates 1 pool %d 4\n"
                  "fault 0 %d %c delay 0.6us\n",
                  350 + 12.8 * k, 100 + 4 * k, k + 1, k % 2 ? 'A' : 'B');
    text += line;
    if (k > 0) text += "fault 0 " + std::to_string(k + 1) + (k % 2 ? " B" : " A") + " fcs\n";
  }
  return text;
}

static void test_reissue_ring() {
  // Forty failures in a row keep at most ten reissues of 45 items inside
  // their check windows at once, so the ring stays open, each reissue frees
  // its slot once decoded and no standby copy is dropped.
  std::string forty = failing_run(40);
  std::string why = rejection(forty);
  CHECK_MSG(why.empty(), "forty failed first copies in a row: " + why);
  if (why.empty()) {
    Scenario s = parse_scenario_text(forty, "forty");
    Prediction p = predict(s, build_wire(s));
    CHECK(p.counts["reissues"] == 40 && p.counts["packet_gaps"] == 0);
    CHECK(p.counts["reissue_ring_peak"] == 450);
    for (uint32_t packet = 2; packet <= 41; ++packet) {
      int reissued = 0;
      for (const Record& r : p.records)
        reissued += r.envelope.kind() == kKindData && r.envelope.packet() == packet &&
                    (r.envelope.flags() & kFlagReissue);
      CHECK_MSG(reissued == 44, "failed packet " + std::to_string(packet) + " reissued");
    }
  }

  // A forty-first leaves eleven inside their windows, 495 items that may
  // wait unchecked, so the ring may close and the slot bound no longer holds.
  why = rejection(failing_run(41));
  CHECK_MSG(why.find("closes at 480") != std::string::npos, "forty-one failed first copies: " + why);
}

// ============================================================================
// Reissue and live checks of one instrument
// ============================================================================

// Channel 0 sends X:1, then X:2 and 15 entries of three other instruments
// in packet 2, whose copy on A fails while B's follows 504 ns behind, and B
// sends packet 3 right after it with X at `third` and two new instruments.
static std::string reissue_beside_live(int third) {
  return std::string("start 200us\nend 400us\ninstruments 0 100 6\n") +
         "packet 0 1 at 230us t1 100 101 102 103\nfault 0 1 B delay 0.504us\n" +
         "packet 0 2 at 240us t1 100:2 101 102 103 101 102 103 101 102 103 101 102 103 101 102 103\n" +
         "fault 0 2 B delay 0.504us\nfault 0 2 A fcs\n" +
         "packet 0 3 at 245.48us t1 100:" + std::to_string(third) + " 104 105\n" +
         "fault 0 3 A lost\n";
}

static void test_check_order(const std::string& cases) {
  // The reissue of X:2 and the live X:3 may be checked in either order, so
  // the gap flag of X:3 and the late flag of X:2 are free, and nothing else.
  std::string text = reissue_beside_live(3);
  std::string why = rejection(text);
  CHECK_MSG(why.empty(), "reissue beside a live entry of its instrument: " + why);
  if (why.empty()) {
    Scenario s = parse_scenario_text(text, "beside");
    Prediction p = predict(s, build_wire(s));
    int free = 0, wrong = 0;
    for (const Record& r : p.records) {
      if (r.envelope.kind() != kKindData) continue;
      bool loose = r.flag_mask == uint8_t(~(kFlagGap | kFlagLate));
      bool reissued = r.envelope.flags() & kFlagReissue;
      bool contested = r.envelope.data(0) == 100 &&
                       (r.envelope.data(1) == 3 || (r.envelope.data(1) == 2 && reissued));
      free += loose && contested;
      wrong += contested ? !loose : r.flag_mask != 0xFF;
    }
    CHECK_MSG(free == 2, "X:2 reissued and X:3 live have free gap and late flags");
    CHECK_MSG(wrong == 0, "every other data envelope keeps every flag");
  }

  // A live X:2 is a duplicate when the reissue goes first and is delivered
  // when it goes after, so the scenario still depends on the order.
  why = rejection(reissue_beside_live(2));
  CHECK_MSG(why.find("depends on timing within a guard") != std::string::npos,
            "a live repeat of a reissued entry: " + why);

  // The compare accepts either gap flag on a free entry, but a reissued entry
  // without its late flag behind the newer live one is still out of order.
  Expected e = generate(cases, "lat_fail_rotation_lines");
  std::vector<Slot> good = ideal_capture(e);
  CHECK(lane_failures(e, good) == 0);
  std::vector<Slot> s = good;
  size_t live = find_slot(s, [](const Slot& x) {
    return x.lane == 3 && x.envelope.packet() == 3 && x.envelope.data(0) == 4112;
  });
  CHECK(live < s.size() && !(s[live].envelope.flags() & kFlagGap));
  if (live < s.size()) s[live].envelope.word[0] |= kFlagGap << 8;
  CHECK_MSG(lane_failures(e, s) == 0, "a free gap flag set on the first live X");
  s = good;
  size_t reissued = find_slot(s, [](const Slot& x) {
    return x.lane == 3 && x.envelope.packet() == 2 && (x.envelope.flags() & kFlagReissue);
  });
  CHECK(reissued < live);
  if (reissued < live && live < s.size()) {
    Slot moved = s[reissued];
    s.erase(s.begin() + long(reissued));
    s.insert(s.begin() + long(live), moved);
    renumber(s, 3, e);
    int envelopes = 0, dropped = 0;
    bool order_error = false;
    for (const std::string& error : check_lane(e, 3, s, &envelopes, &dropped))
      order_error |= error.find("not newer") != std::string::npos;
    CHECK_MSG(order_error, "a reissued entry without its late flag after the newer live entry");
  }
}

// ============================================================================
// Numbering restart, return silence and reset scripts
// ============================================================================

static std::multiset<std::string> required_set(const Prediction& p) {
  std::multiset<std::string> set;
  for (const Record& r : p.records) {
    if (r.optional) continue;
    std::ostringstream text;
    text << r.lane;
    for (int k = 0; k < 16; ++k) text << ' ' << (k == 13 ? 0 : r.envelope.word[k]);
    text << ' ' << r.receive_low << ' ' << r.receive_high;
    set.insert(text.str());
  }
  return set;
}

static std::string read_text(const std::string& path) {
  std::ifstream in(path);
  std::stringstream text;
  text << in.rdbuf();
  return text.str();
}

static void test_restart_and_silence(const std::string& cases) {
  // a first copy 64 or more packets ahead restarts the numbering
  std::string base = std::string(kPrologue) +
                     "traffic 0 from 230us count 6 every 10us size 300 templates 1 pool 100 16\n";
  Scenario s = parse_scenario_text(base + "packet 0 100 at 300us t1 101\n", "inline");
  Prediction p = predict(s, build_wire(s));
  int restarts = 0;
  for (const Record& r : p.records)
    restarts += r.envelope.kind() == kKindReset && r.envelope.channel() == 0 && r.envelope.packet() == 100;
  CHECK_MSG(restarts == kLanes && p.counts["channel_resets"] == 2, "numbering restart");

  // the return silence changes no lane and adds action 11 to the script
  std::string text = read_text(cases + "/l2_retrain_aligned.scn");
  size_t at = text.find("\nsilence ");
  CHECK(at != std::string::npos);
  if (at == std::string::npos) return;
  std::string quiet = text.substr(0, at + 1) + text.substr(text.find('\n', at + 1) + 1);
  Scenario with = parse_scenario_text(text, "with");
  Scenario without = parse_scenario_text(quiet, "without");
  CHECK(with.silences.size() == 1 && without.silences.empty());
  CHECK_MSG(required_set(predict(with, build_wire(with))) ==
                required_set(predict(without, build_wire(without))),
            "return silence leaves the lanes unchanged");
  int silence_actions = 0;
  for (const ScriptLine& line : make_script(with))
    silence_actions += line.action == kActSilence && line.a == 12000;
  CHECK(silence_actions == 1);

  // a silence below the card's limit leaves latency checked, a longer one not
  auto checked = [&](const std::string& length) {
    std::string changed = text.substr(0, at + 1) + "silence at 262us for " + length + "\n" +
                          text.substr(text.find('\n', at + 1) + 1);
    Scenario shorter = parse_scenario_text(changed, "short");
    int n = 0;
    for (const Record& r : predict(shorter, build_wire(shorter)).records) n += r.last_byte != 0;
    return n;
  };
  int unexempt = 0;
  for (const Record& r : predict(without, build_wire(without)).records) unexempt += r.last_byte != 0;
  CHECK_MSG(checked("8500ns") == unexempt, "a short return silence exempts no envelope");
  CHECK_MSG(checked("12us") < unexempt, "a silence that retrains the link exempts envelopes");

  // a lane reset is one write in the script and leaves the lane's earlier envelopes optional
  Scenario lane_reset = parse_scenario_text(base + "lanereset 5 at 255us\n", "lane reset");
  int resets = 0;
  for (const ScriptLine& line : make_script(lane_reset))
    resets += line.action == kActLaneReset && line.a == 5 && line.time == 255000;
  CHECK(resets == 1);
  uint32_t none[kChannels] = {kNoIndex, kNoIndex, kNoIndex};
  CHECK(action_requests(ScriptLine{0, kActLaneReset, 5, 0, 0, 0}, false, none) == 1);
  int before = 0, after_reset = 0;
  for (const Record& r : predict(lane_reset, build_wire(lane_reset)).records)
    if (r.lane == 5) (r.optional ? before : after_reset) += 1;
  CHECK_MSG(before > 0 && after_reset > 0, "lane reset: envelopes before it optional, after it required");

  // a timed probe is one register read in the script and changes no lane
  Scenario probed = parse_scenario_text(base + "probe at 255.004us\n", "probe");
  int probes = 0;
  for (const ScriptLine& line : make_script(probed))
    probes += line.action == kActProbe && line.time == 255004;
  CHECK(probes == 1);
  Scenario unprobed = parse_scenario_text(base, "no probe");
  CHECK_MSG(required_set(predict(probed, build_wire(probed))) ==
                required_set(predict(unprobed, build_wire(unprobed))),
            "a probe leaves the lanes unchanged");

  // configuration written again after each reset
  auto after = [&](const char* name, int domain) {
    Scenario r = parse_scenario(cases + "/" + name + ".scn");
    std::vector<int> actions;
    bool on = false;
    for (const ScriptLine& line : make_script(r)) {
      if (line.action == kActReset && int(line.a) == domain) on = true;
      else if (on && line.action == kActSync) break;
      else if (on) actions.push_back(line.action);
    }
    return actions;
  };
  std::vector<int> sys = after("reset_sys", kDomainSys);
  CHECK(sys.size() == 14 && sys.front() == kActTimeSet && sys.back() == kActProbe);
  uint32_t steer_next[kChannels] = {kNoIndex, kNoIndex, kNoIndex};
  int requests = 0;
  for (int action : sys) requests += action_requests(ScriptLine{0, action, 0, 0, 0, 0}, false, steer_next);
  CHECK_MSG(requests == 39, "39 register requests after a sys_clk reset");
  CHECK(std::count(sys.begin(), sys.end(), int(kActGroup)) == kLines &&
        std::count(sys.begin(), sys.end(), int(kActSource)) == kLines);
  CHECK(after("reset_rx", 0) == std::vector<int>{kActProbe});
  std::vector<int> decode = after("reset_decode", kDomainDecode);
  CHECK(decode.size() == 7 && std::count(decode.begin(), decode.end(), int(kActTimeout)) == 3);
  std::vector<int> link = after("reset_link", kDomainLink);
  CHECK(link.size() == 17 && std::count(link.begin(), link.end(), int(kActRingSize)) == kLanes);
  CHECK(after("reset_return", kDomainReturn) == std::vector<int>{kActProbe});

  // reset lengths and sync points, in ns from the scenario's reset time
  auto timing_of = [&](const char* name) {
    Scenario r = parse_scenario(cases + "/" + name + ".scn");
    ResetTiming t = reset_timing(r, r.resets.at(0));
    t.done -= r.resets[0].start;
    t.ready -= r.resets[0].start;
    t.sync -= r.resets[0].start;
    return t;
  };
  ResetTiming t = timing_of("reset_sys");
  CHECK_MSG(t.done == 8692 && t.ready == 8692 && t.requests == 39 && t.sync == 8692 + 19500 + 3000,
            "sys_clk reset of 1,024 cycles from its write, then 39 requests");
  t = timing_of("reset_return");
  CHECK_MSG(t.done == 8692 && t.ready == 9192 && t.requests == 1 && t.sync == 9192 + 500 + 3000,
            "return_clk reset: requests wait for the pulse and the relock");
  t = timing_of("reset_decode");
  CHECK_MSG(t.done == 1000 && t.requests == 8 && t.sync == 1000 + 4000 + 3000,
            "decode_clk reset: the clearing write and seven actions");
  t = timing_of("reset_rx");
  CHECK(t.done == 1000 && t.requests == 2);
  Scenario sys_script = parse_scenario(cases + "/reset_sys.scn");
  Time first_after = -1;
  for (const ScriptLine& line : make_script(sys_script))
    if (line.action == kActTimeSet && line.time > 0) first_after = line.time;
  CHECK_MSG(first_after == 285900 + 8692, "time set after the end of the sys_clk reset");

  // a channel reset event after the sys_clk reset is unexpected
  Expected sys_lanes = generate(cases, "reset_sys");
  std::vector<Slot> slots = ideal_capture(sys_lanes);
  CHECK(lane_failures(sys_lanes, slots) == 0);
  size_t resumed = find_slot(slots, [](const Slot& x) {
    return x.lane == 0 && x.envelope.kind() == kKindData && x.envelope.packet() == 7;
  });
  CHECK(resumed < slots.size());
  if (resumed < slots.size()) {
    Slot event = slots[resumed];
    event.envelope = event_envelope(kKindReset, event.envelope.channel(), 0, 7, 0);
    slots.insert(slots.begin() + long(resumed), event);
    renumber(slots, 0, sys_lanes);
    CHECK_MSG(lane_failures(sys_lanes, slots) == 1, "reset_sys fails on a channel reset event");
  }
}

// ============================================================================
// Scenario counts
// ============================================================================

struct Counts {
  const char* name;
  int lane[kLanes];
  int optional;
};

// Per-lane counts of required envelopes and the number of optional ones. The
// gap_single data total (144 + 120 + 179 = 443) was derived by hand from its
// packet sizes and templates, the rest are regression values of the model.
static const Counts kCounts[] = {
    {"a1_idle_line", {4, 4, 4, 4, 4, 4, 4, 4, 3, 3, 2, 2, 2, 2, 2, 2}, 0},
    {"a2_demoted_full", {8, 8, 8, 8, 8, 8, 8, 8, 6, 6, 6, 6, 6, 6, 6, 6}, 0},
    {"a3_disable_mid", {7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 6, 6, 6}, 29},
    {"a4_demoted_repair", {69, 69, 69, 69, 69, 69, 69, 69, 65, 65, 65, 65, 64, 64, 64, 64}, 0},
    {"bad_line", {36, 36, 36, 36, 36, 36, 36, 36, 34, 34, 32, 32, 32, 32, 32, 32}, 0},
    {"bucket_restores", {113, 113, 113, 113, 111, 111, 111, 111, 106, 106, 106, 106, 100, 100, 100, 100}, 0},
    {"credit_recheck", {3, 3, 3, 3, 399, 3, 3, 3, 3, 3, 3, 3, 267, 3, 3, 3}, 0},
    {"corrupt_header", {37, 37, 37, 37, 37, 37, 37, 37, 9, 9, 9, 9, 9, 9, 9, 9}, 0},
    {"corrupt_overlap", {27, 27, 27, 27, 27, 27, 27, 27, 13, 13, 13, 13, 13, 13, 13, 13}, 0},
    {"dead_between", {28, 28, 29, 29, 29, 28, 28, 28, 28, 28, 25, 25, 25, 25, 25, 25}, 0},
    {"dead_mid", {30, 28, 28, 28, 28, 27, 27, 27, 27, 27, 25, 25, 29, 29, 29, 27}, 0},
    {"decode_mix", {15, 15, 14, 14, 14, 14, 14, 14, 14, 14, 14, 12, 10, 10, 11, 11}, 0},
    {"duplicates", {22, 22, 24, 21, 21, 22, 21, 21, 20, 20, 20, 20, 20, 20, 20, 20}, 0},
    {"event_beside_backlog", {191, 191, 191, 191, 189, 189, 189, 189, 176, 176, 176, 176, 176, 176, 176, 176}, 0},
    {"event_stopped_limit", {23, 23, 23, 23, 23, 31, 23, 23, 23, 23, 23, 23, 23, 23, 23, 23}, 3},
    {"event_reserve_full", {33, 33, 33, 33, 33, 33, 33, 33, 33, 33, 33, 33, 33, 33, 33, 33}, 48},
    {"event_offered_retrain", {24, 22, 22, 22, 20, 20, 13, 13, 13, 120, 42, 42, 39, 28, 28, 28}, 0},
    {"fcs_both", {29, 29, 29, 29, 30, 30, 31, 31, 29, 29, 26, 26, 25, 25, 25, 25}, 0},
    {"fcs_first", {27, 27, 27, 27, 25, 25, 25, 25, 28, 28, 26, 26, 28, 28, 26, 26}, 0},
    {"fcs_run_alternating", {273, 273, 273, 273, 141, 141, 141, 141, 141, 141, 141, 141, 141, 141, 141, 141}, 0},
    {"fcs_run_beside", {405, 405, 405, 405, 141, 141, 141, 141, 141, 141, 141, 141, 141, 141, 141, 141}, 0},
    {"fcs_run_long", {173, 173, 173, 173, 185, 185, 185, 185, 185, 185, 185, 185, 163, 163, 162, 162}, 0},
    {"fcs_standby", {27, 27, 27, 27, 27, 27, 27, 27, 24, 24, 22, 22, 22, 22, 22, 22}, 0},
    {"full_lane", {21, 21, 21, 21, 261, 341, 101, 21, 20, 20, 20, 20, 20, 20, 20, 20}, 0},
    {"gap_double", {30, 30, 30, 30, 30, 29, 29, 28, 28, 28, 27, 27, 27, 27, 26, 26}, 0},
    {"gap_single", {27, 27, 27, 27, 27, 27, 27, 27, 35, 35, 35, 34, 34, 34, 34, 34}, 0},
    {"l1_pool_full", {1458, 1455, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3}, 0},
    {"l2_retrain_aligned", {123, 123, 123, 123, 123, 123, 123, 122, 122, 120, 120, 120, 120, 120, 120, 120}, 0},
    {"l4_token_stopped", {3, 3, 3, 3, 3, 3, 3, 19, 54, 54, 51, 53, 52, 52, 52, 52}, 0},
    {"lane_reset_events", {39, 39, 39, 39, 39, 39, 123, 39, 39, 39, 39, 39, 39, 39, 39, 39}, 108},
    {"lat_backlog_drain", {135, 135, 135, 135, 135, 135, 135, 135, 135, 135, 135, 135, 135, 135, 135, 135}, 0},
    {"lat_backlog_resume", {750, 750, 747, 747, 738, 735, 735, 735, 702, 702, 702, 702, 684, 684, 684, 681}, 0},
    {"lat_fail_alternating", {2, 2, 2, 69, 2, 69, 2, 69, 2, 69, 2, 2, 2, 2, 2, 2}, 0},
    {"lat_fail_chains", {96, 96, 96, 96, 96, 96, 96, 96, 96, 96, 96, 96, 69, 69, 69, 69}, 0},
    {"lat_fail_one_chain", {282, 15, 15, 15, 15, 15, 15, 15, 15, 15, 15, 15, 15, 12, 12, 9}, 0},
    {"lat_fail_random", {228, 228, 227, 227, 227, 228, 228, 228, 228, 228, 227, 225, 225, 224, 225, 224}, 0},
    {"lat_fail_replaying", {63, 63, 63, 63, 51, 51, 51, 51, 33, 33, 33, 33, 24, 24, 24, 24}, 0},
    {"lat_fail_rotation", {1, 1, 1, 92, 1, 92, 1, 92, 1, 1, 1, 1, 1, 1, 1, 1}, 0},
    {"lat_fail_rotation_lines", {79, 79, 1, 79, 1, 79, 79, 73, 79, 79, 79, 73, 73, 1, 73, 1}, 0},
    {"lat_fail_run", {84, 84, 84, 84, 84, 84, 84, 84, 84, 84, 84, 84, 84, 84, 84, 84}, 0},
    {"lat_fail_run_sets", {111, 111, 111, 111, 75, 75, 75, 75, 75, 75, 75, 75, 75, 75, 75, 75}, 0},
    {"lat_fail_shared_sets", {45, 45, 45, 45, 45, 45, 27, 27, 27, 27, 27, 27, 27, 27, 27, 27}, 0},
    {"lat_fail_together", {84, 84, 84, 84, 84, 84, 84, 84, 84, 84, 84, 84, 84, 84, 84, 84}, 0},
    {"lat_filter_generation", {49, 48, 46, 46, 42, 42, 42, 42, 6, 6, 6, 5, 5, 5, 5, 5}, 0},
    {"lat_filter_set", {68, 65, 57, 60, 48, 49, 52, 39, 24, 24, 24, 24, 24, 24, 24, 24}, 0},
    {"lat_gap_events", {69, 69, 63, 63, 69, 69, 69, 69, 69, 69, 69, 69, 69, 69, 69, 69}, 0},
    {"lat_hot_instruments", {48, 48, 48, 48, 48, 54, 54, 54, 33, 33, 33, 33, 24, 30, 30, 30}, 0},
    {"lat_reissue_ahead", {11, 11, 11, 11, 11, 11, 11, 11, 28, 28, 28, 28, 26, 26, 26, 26}, 0},
    {"lat_restart_events", {60, 60, 60, 60, 54, 54, 60, 60, 60, 60, 54, 54, 60, 60, 60, 60}, 0},
    {"lat_restore_behind", {63, 63, 60, 60, 60, 60, 36, 36, 33, 33, 33, 33, 33, 33, 3, 3}, 0},
    {"lat_stacked", {135, 135, 135, 135, 135, 135, 135, 135, 135, 135, 135, 135, 135, 135, 135, 135}, 0},
    {"lat_single_lane", {1807, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3}, 0},
    {"lat_two_first_copies", {15, 15, 14, 14, 12, 12, 12, 12, 10, 10, 10, 10, 10, 10, 10, 12}, 0},
    {"link_drop", {177, 177, 176, 176, 175, 175, 175, 175, 175, 175, 175, 174, 174, 174, 174, 174}, 0},
    {"long_full", {2067, 2067, 2067, 2067, 2067, 2067, 2067, 2067, 2064, 2064, 2064, 2064, 2064, 2064, 2064, 2064}, 0},
    {"long_run", {5307, 5306, 5307, 5308, 5307, 5306, 5305, 5305, 5305, 5305, 5304, 5304, 5303, 5303, 5304, 5304}, 0},
    {"r1_overtake", {32, 32, 32, 32, 31, 31, 31, 31, 31, 35, 29, 29, 28, 28, 28, 28}, 0},
    {"r2_full_retract", {3, 3, 3, 135, 3, 3, 3, 20, 15, 15, 14, 13, 16, 16, 16, 16}, 0},
    {"r3_reissue_order", {30, 30, 30, 30, 30, 30, 33, 30, 24, 24, 22, 22, 22, 22, 22, 22}, 0},
    {"repeat_before_standby", {11, 11, 11, 11, 11, 11, 11, 11, 11, 11, 11, 11, 11, 9, 9, 9}, 0},
    {"repeat_standby_bad", {11, 11, 11, 11, 11, 11, 11, 11, 11, 11, 11, 11, 11, 9, 9, 9}, 0},
    {"reset_decode", {57, 57, 57, 57, 56, 55, 55, 55, 54, 54, 53, 53, 53, 53, 53, 52}, 56},
    {"reset_link", {69, 67, 67, 68, 66, 66, 66, 66, 66, 66, 66, 66, 66, 66, 67, 67}, 844},
    {"reset_return", {120, 120, 120, 119, 118, 118, 118, 118, 118, 118, 118, 117, 117, 117, 117, 117}, 0},
    {"reset_rx", {36, 36, 34, 34, 32, 34, 34, 34, 34, 34, 34, 32, 31, 31, 31, 31}, 24},
    {"reset_sys", {54, 54, 54, 54, 53, 52, 52, 52, 51, 51, 50, 50, 50, 50, 50, 49}, 58},
    {"s1_check_order", {32, 32, 32, 32, 35, 31, 31, 31, 31, 31, 29, 29, 28, 28, 28, 28}, 0},
    {"s2_open_lookup", {20, 20, 20, 20, 20, 19, 25, 19, 18, 18, 18, 18, 18, 18, 18, 18}, 0},
    {"s3_failed_ends", {15, 15, 13, 13, 12, 12, 12, 12, 5, 5, 5, 5, 4, 4, 4, 4}, 0},
    {"silent_line_held", {24, 24, 24, 24, 22, 22, 22, 22, 22, 22, 22, 22, 22, 22, 22, 22}, 0},
    {"sub_change", {45, 33, 36, 36, 36, 31, 36, 36, 20, 20, 20, 20, 20, 20, 20, 20}, 0},
    {"sys_reset_old_groups", {12, 12, 12, 12, 12, 12, 12, 12, 12, 12, 12, 12, 12, 12, 12, 12}, 0},
    {"two_failed_copies", {37, 37, 36, 36, 36, 40, 35, 35, 36, 36, 35, 36, 35, 35, 35, 35}, 0},
    {"unsub_undo", {20, 19, 18, 18, 27, 25, 25, 25, 24, 24, 24, 24, 16, 16, 16, 16}, 0},
    {"window_release_failed", {13, 14, 14, 14, 14, 14, 12, 12, 12, 12, 11, 13, 12, 12, 12, 13}, 0},
    {"window_release_held", {12, 13, 13, 13, 13, 13, 11, 11, 11, 11, 10, 12, 11, 11, 11, 11}, 0},
    {"window_release_lost", {13, 14, 14, 14, 14, 14, 12, 12, 12, 12, 11, 13, 12, 12, 12, 11}, 0},
    {"wire_rate", {104, 104, 104, 104, 104, 104, 104, 104, 104, 104, 104, 104, 104, 103, 103, 101}, 0},
    {"xcheck_short", {9, 9, 9, 9, 9, 9, 9, 9, 9, 9, 8, 8, 3, 3, 3, 3}, 0},
};

static const Record* find_record(const Prediction& p, std::function<bool(const Record&)> match) {
  for (const Record& r : p.records)
    if (match(r)) return &r;
  return nullptr;
}

static void test_scenarios(const std::string& cases) {
  std::set<std::string> files;
  if (DIR* dir = opendir(cases.c_str())) {
    while (dirent* entry = readdir(dir)) {
      std::string name = entry->d_name;
      if (name.size() > 4 && name.substr(name.size() - 4) == ".scn")
        files.insert(name.substr(0, name.size() - 4));
    }
    closedir(dir);
  }
  std::set<std::string> listed;
  for (const Counts& c : kCounts) listed.insert(c.name);
  CHECK_MSG(files == listed, "every scenario file has counts and every count has its file");

  for (const Counts& c : kCounts) {
    std::string name = c.name;
    Prediction p;
    std::vector<Copy> copies;
    try {
      Scenario s = parse_scenario(cases + "/" + name + ".scn");
      Wire wire = build_wire(s);
      make_script(s);
      p = predict(s, wire);
      copies = wire.copies;
    } catch (const ScenarioError& error) {
      CHECK_MSG(false, name + ": " + error.what());
      continue;
    }
    int lane[kLanes] = {};
    int optional = 0;
    for (const Record& r : p.records) (r.optional ? optional : lane[r.lane])++;
    bool same = optional == c.optional;
    for (int l = 0; l < kLanes; ++l) same &= lane[l] == c.lane[l];
    std::string got;
    for (int l = 0; l < kLanes; ++l) got += std::to_string(lane[l]) + " ";
    CHECK_MSG(same, name + ": envelopes per lane " + got + "optional " + std::to_string(optional));

    // the latency scenarios exempt no live envelope outside a lane with drops
    if (name.rfind("lat_", 0) == 0 || name == "bucket_restores" || name == "event_beside_backlog" ||
        name == "credit_recheck" || name == "long_full") {
      int unchecked = 0;
      for (const Record& r : p.records)
        unchecked += r.envelope.kind() == kKindData && !(r.envelope.flags() & kFlagReissue) &&
                     !p.drops_possible[r.lane] && r.last_byte == 0;
      CHECK_MSG(unchecked == 0, name + ": latency of every live envelope is checked");
    }

    // scenario-specific expectations
    auto data_of = [&](int channel, uint32_t packet) {
      std::vector<const Record*> list;
      for (const Record& r : p.records)
        if (r.envelope.kind() == kKindData && r.envelope.channel() == channel &&
            r.envelope.packet() == packet)
          list.push_back(&r);
      return list;
    };
    if (name == "a1_idle_line") {
      CHECK(p.counts["packet_gaps"] == 0);
      for (uint32_t packet = 4; packet <= 7; ++packet) {
        std::vector<const Record*> list = data_of(1, packet);
        CHECK_MSG(!list.empty(), "a1_idle_line: packet " + std::to_string(packet) + " delivered");
        for (const Record* r : list) CHECK(r->envelope.flags() == 0 && !r->optional);
      }
    } else if (name == "a2_demoted_full") {
      CHECK(p.counts["packet_gaps"] == 0 && p.counts["demoted_first_copies"] == 2);
      CHECK(p.counts["reissues"] == 4 && p.counts["overtaken_releases"] == 4);
      std::vector<const Record*> list = data_of(0, 9);
      CHECK_MSG(!list.empty(), "a2_demoted_full: packet 9 delivered");
      for (const Record* r : list) CHECK(r->envelope.flags() == 0 && !r->optional);
      for (uint32_t packet = 5; packet <= 8; ++packet)
        for (const Record* r : data_of(0, packet))
          CHECK_MSG(r->envelope.flags() & kFlagReissue,
                    "a2_demoted_full: held copy of " + std::to_string(packet) + " reissued");
    } else if (name == "a4_demoted_repair") {
      CHECK(p.counts["packet_gaps"] == 0 && p.counts["demoted_first_copies"] == 0);
      CHECK(p.counts["release_promotions"] == 1 && p.counts["overtaken_releases"] == 2);
      CHECK(p.counts["reissues"] == 7);
      int repaired = 0;
      for (const Record* r : data_of(0, 7))
        repaired += r->envelope.flags() == (kFlagReissue | kFlagLineB) && !r->optional;
      CHECK_MSG(repaired == 44, "a4_demoted_repair: A's failed 7 reissued from B's copy");
      for (uint32_t packet = 3; packet <= 6; ++packet) {
        std::vector<const Record*> list = data_of(0, packet);
        CHECK_MSG(list.size() == 44, "a4_demoted_repair: A's " + std::to_string(packet) + " delivered");
        int want = packet <= 4 ? kFlagReissue : 0;
        for (const Record* r : list)
          CHECK_MSG(r->envelope.flags() == want && !r->optional,
                    "a4_demoted_repair: A's " + std::to_string(packet) +
                        (packet <= 4 ? " reissued" : " goes first"));
      }
    } else if (name == "a3_disable_mid") {
      CHECK(p.counts["reissues"] == 1 && p.counts["packet_gaps"] == 0);
      const Record* retract = find_record(p, [](const Record& r) {
        return r.envelope.kind() == kKindRetract && r.envelope.channel() == 2 && !r.optional;
      });
      CHECK(retract && retract->follow != 0);
      int reissued = 0;
      for (const Record* r : data_of(2, 3)) {
        if (r->envelope.flags() == kFlagReissue) ++reissued;
        else CHECK_MSG(r->envelope.flags() == kFlagLineB && (r->optional || r->time_high < 182500),
                       "a3_disable_mid: B's entries of packet 3 end with the write");
      }
      CHECK(reissued == 39);
    } else if (name == "gap_single") {
      CHECK(p.counts["verdict_deliver"] == 443 && p.counts["packet_gaps"] == 0);
    } else if (name == "gap_double") {
      CHECK(p.counts["packet_gaps"] == 3 && p.counts["packets_missing"] == 4 && p.counts["timeouts"] == 1);
    } else if (name == "fcs_first") {
      CHECK(p.counts["reissues"] == 2 && p.counts["failed_first_copies"] == 3);
    } else if (name == "fcs_run_alternating" || name == "fcs_run_beside") {
      CHECK(p.counts["packet_gaps"] == 0 && p.counts["reissues"] == 24 &&
            p.counts["failed_first_copies"] == 24);
      for (int c = 0; c < kChannels; ++c) {
        uint32_t last = name == "fcs_run_beside" && c == 0 ? 24 : 12;
        for (uint32_t packet = 1; packet <= last; ++packet) {
          int first = 0, reissued = 0;
          for (const Record* r : data_of(c, packet))
            (r->envelope.flags() & kFlagReissue ? reissued : first)++;
          bool failing = c == 0 && name == "fcs_run_beside" ? packet % 3 == 0 : packet >= 3 && packet <= 10;
          CHECK_MSG(first == 44 && reissued == (failing ? 44 : 0),
                    name + ": channel " + std::to_string(c) + " packet " + std::to_string(packet) +
                        " delivered");
        }
      }
    } else if (name == "fcs_run_long") {
      // thirty failures in a row on channel 1 alone, all repaired
      CHECK(p.counts["packet_gaps"] == 0 && p.counts["reissues"] == 30 &&
            p.counts["failed_first_copies"] == 30 && p.counts["copies_dropped"] == 0);
      CHECK(p.counts["reissue_ring_peak"] == 360);
      for (uint32_t packet = 1; packet <= 32; ++packet) {
        int first = 0, reissued = 0;
        for (const Record* r : data_of(1, packet)) (r->envelope.flags() & kFlagReissue ? reissued : first)++;
        bool failing = packet >= 2 && packet <= 31;
        CHECK_MSG(first == (packet == 32 ? 2 : 44) && reissued == (failing ? 44 : 0),
                  "fcs_run_long: packet " + std::to_string(packet) + " delivered");
      }
    } else if (name == "lat_fail_rotation_lines") {
      // per round: the failed N is reissued and N+1 to N+3 come live from the
      // other line, whose first X, Y and Z entries of N+1 have free flags
      CHECK(p.counts["packet_gaps"] == 0 && p.counts["reissues"] == 4 &&
            p.counts["failed_first_copies"] == 4);
      for (uint32_t round = 0; round < 4; ++round) {
        uint32_t failed = 6 * round + 2;
        int reissued = 0;
        for (const Record* r : data_of(2, failed))
          if (r->envelope.flags() & kFlagReissue) {
            ++reissued;
            CHECK(r->flag_mask == uint8_t(~(kFlagGap | kFlagLate)));
          }
        CHECK(reissued == 44);
        for (uint32_t packet = failed + 1; packet <= failed + 3; ++packet) {
          std::vector<const Record*> live = data_of(2, packet);
          CHECK(live.size() == 44);
          for (const Record* r : live) {
            bool free = packet == failed + 1 && r->index <= 3;
            CHECK(r->last_byte != 0 && !r->optional &&
                  r->flag_mask == (free ? uint8_t(~(kFlagGap | kFlagLate)) : 0xFF));
          }
        }
      }
    } else if (name == "fcs_both") {
      CHECK(p.counts["packet_gaps"] == 3 && p.counts["reissues"] == 0);
    } else if (name == "bad_line") {
      CHECK(p.counts["demotions"] == 1 && p.counts["promotions"] == 1 && p.counts["reissues"] == 1);
    } else if (name == "r1_overtake") {
      const Record* late = find_record(p, [](const Record& r) {
        return r.envelope.data(0) == 900 && r.envelope.data(1) == 100;
      });
      CHECK(late && late->envelope.flags() == (kFlagLate | kFlagLineB));
    } else if (name == "unsub_undo") {
      CHECK(!find_record(p, [](const Record& r) {
        return r.envelope.data(0) == 500 && (r.envelope.flags() & kFlagReissue);
      }));
      CHECK(find_record(p, [](const Record& r) {
        return r.envelope.data(0) == 501 && (r.envelope.flags() & kFlagReissue);
      }));
    } else if (name == "corrupt_header") {
      CHECK(p.counts["verdict_deliver_late"] == 8 && p.counts["reissues"] == 0);
    } else if (name == "r2_full_retract") {
      CHECK(p.drops_possible[7] && !p.drops_possible[3]);
      const Record* retract = find_record(p, [](const Record& r) {
        return r.lane == 7 && r.envelope.kind() == kKindRetract;
      });
      CHECK(retract && retract->follow != 0);
    } else if (name == "reset_decode") {
      CHECK(p.counts["channel_resets"] == 6);
    } else if (name == "reset_return") {
      CHECK(p.counts["channel_resets"] == 3 && optional == 0);
    } else if (name == "reset_sys") {
      CHECK_MSG(p.counts["channel_resets"] == 3 && p.counts["packet_gaps"] == 0,
                "reset_sys: the arbiters keep their numbering across a sys_clk reset");
      CHECK(!find_record(p, [](const Record& r) {
        return r.envelope.kind() != kKindData && r.time_high > 285900;
      }));
      for (uint32_t c = 0; c < kChannels; ++c)
        CHECK(find_record(p, [&](const Record& r) {
          return r.envelope.kind() == kKindData && r.envelope.channel() == int(c) &&
                 r.envelope.packet() == 7 && !r.optional && r.envelope.flags() == 0;
        }));
    } else if (name == "reset_link") {
      CHECK(optional > 0 && p.counts["channel_resets"] == 3);
    } else if (name == "fcs_standby") {
      CHECK(p.counts["demotions"] == 1 && p.counts["reissues"] == 2);
      CHECK(find_record(p, [](const Record& r) {
        return r.envelope.packet() == 7 && r.envelope.channel() == 0 &&
               r.envelope.flags() == (kFlagReissue | kFlagLineB);
      }));
    } else if (name == "decode_mix") {
      for (uint32_t instrument : {115u, 100u, 101u})
        CHECK(find_record(p, [&](const Record& r) {
          return r.envelope.channel() == 0 && r.envelope.packet() == 5 && r.envelope.data(0) == instrument;
        }));
      CHECK(find_record(p, [](const Record& r) {
        return r.envelope.channel() == 0 && r.envelope.packet() == 8 && r.envelope.data(0) == 103;
      }));
    } else if (name == "dead_mid") {
      const Record* cut = find_record(p, [](const Record& r) {
        return r.envelope.channel() == 0 && r.envelope.packet() == 5 && r.envelope.data(0) == 116;
      });
      CHECK(cut && !cut->optional && cut->last_byte == 0);
    } else if (name == "l1_pool_full") {
      CHECK(p.drops_possible[0] && p.drops_possible[1] && !p.drops_possible[2]);
      long held = 0;
      for (const Record& r : p.records)
        held += r.envelope.kind() == kKindData && r.time_low >= 240000 && r.time_low <= 465000;
      CHECK_MSG(held >= 2000 + 167 + 100, "l1_pool_full: pool surely full at the failure");
      const Record* reissued = find_record(p, [](const Record& r) {
        return r.envelope.data(0) == 900 && (r.envelope.flags() & kFlagReissue);
      });
      CHECK(reissued && !reissued->optional && reissued->lane == 0 && reissued->time_low > 465000);
    } else if (name == "l2_retrain_aligned") {
      CHECK(optional == 0 && p.counts["channel_resets"] == 3);
    } else if (name == "l4_token_stopped") {
      CHECK(p.drops_possible[7]);
      const Record* first = find_record(p, [](const Record& r) {
        return r.lane == 7 && r.envelope.data(0) == 700 && r.envelope.flags() == 0;
      });
      const Record* again = find_record(p, [](const Record& r) {
        return r.lane == 7 && r.envelope.data(0) == 700 && r.envelope.flags() == (kFlagReissue | kFlagLineB);
      });
      const Record* retract = find_record(p, [](const Record& r) {
        return r.lane == 7 && r.envelope.kind() == kKindRetract;
      });
      CHECK(first && again && retract && retract->follow == again->source);
      int second = 0;
      for (const Record& r : p.records)
        if (r.envelope.channel() == 1 && (r.envelope.flags() & kFlagReissue)) {
          ++second;
          CHECK(r.time_high < 380000);
        }
      CHECK(second == 8);
    } else if (name == "s1_check_order") {
      auto flags_of = [&](uint32_t seq) {
        const Record* r = find_record(p, [&](const Record& x) {
          return x.envelope.data(0) == 901 && x.envelope.data(1) == seq;
        });
        return r ? r->envelope.flags() : -1;
      };
      CHECK(flags_of(3) == 0 && flags_of(1) == (kFlagLate | kFlagLineB) && flags_of(4) == 0);
    } else if (name == "s2_open_lookup") {
      const Record* again = find_record(p, [](const Record& r) {
        return r.envelope.data(0) == 600 && (r.envelope.flags() & kFlagReissue);
      });
      CHECK(again && again->envelope.data(1) == 3 &&
            again->envelope.flags() == (kFlagReissue | kFlagLineB));
    } else if (name == "two_failed_copies") {
      const Record* again = find_record(p, [](const Record& r) {
        return r.envelope.data(0) == 800 && (r.envelope.flags() & kFlagReissue);
      });
      CHECK_MSG(again && again->envelope.data(1) == 3 &&
                    again->envelope.flags() == (kFlagReissue | kFlagGap),
                "two_failed_copies: reissued X:3 carries the gap flag of the known weakness");
      CHECK(p.counts["packet_gaps"] == 1 && p.counts["packets_missing"] == 1);
    } else if (name == "repeat_before_standby") {
      int copies = 0;
      for (const Record& r : p.records)
        copies += r.envelope.kind() == kKindData && r.envelope.packet() == 5 &&
                  (r.envelope.flags() & kFlagReissue);
      CHECK_MSG(copies == 29, "repeat_before_standby: each entry of packet 5 once, reissued");
      CHECK(p.counts["repeats_kept"] == 1 && p.counts["copies_dropped"] == 0 && p.counts["reissues"] == 1);
    } else if (name == "repeat_standby_bad") {
      CHECK(p.counts["repeats_kept"] == 1 && p.counts["reissues"] == 1);
      CHECK(p.counts["packet_gaps"] == 0 && p.counts["demotions"] == 0);
      int live = 0;
      int again = 0;
      for (const Record* r : data_of(0, 5)) {
        live += r->envelope.flags() == 0;
        again += r->envelope.flags() == kFlagReissue;
      }
      CHECK_MSG(live == 29 && again == 29,
                "repeat_standby_bad: A's failed copy of 5 and its repeat, reissued, each once");
    } else if (name == "silent_line_held") {
      CHECK(p.counts["packet_gaps"] == 0 && p.counts["channel_resets"] == 1);
      CHECK(p.counts["timeouts"] == 0 && p.counts["overtaken_releases"] == 2 &&
            p.counts["release_promotions"] == 1);
      for (uint32_t packet = 996; packet <= 1079; ++packet)
        CHECK_MSG(!data_of(0, packet).empty(),
                  "silent_line_held: packet " + std::to_string(packet) + " delivered");
      // 1004 leaves when B's 1005 ends, which ends B's demotion, so 1005
      // leaves when 1006 ends and B's later copies go first
      for (uint32_t packet = 1006; packet <= 1079; ++packet) {
        bool first = true;
        for (const Record* r : data_of(0, packet)) first &= r->envelope.flags() == kFlagLineB;
        CHECK_MSG(first, "silent_line_held: " + std::to_string(packet) + " goes first from B");
      }
      for (uint32_t packet = 1004; packet <= 1005; ++packet) {
        const Copy* next = nullptr;
        for (const Copy& copy : copies)
          if (copy.side == 1 && copy.header_seq == packet + 1) next = &copy;
        std::vector<const Record*> list = data_of(0, packet);
        bool held = next && !list.empty();
        for (const Record* r : list)
          held &= (r->envelope.flags() & kFlagReissue) && r->time_low == next->end_time();
        CHECK_MSG(held, "silent_line_held: " + std::to_string(packet) + " reissued one packet later");
      }
    } else if (name == "window_release_held") {
      // A's 1067 fills the window while E waits at 1004, so 1004 is one gap
      // and the held 1005 to 1008 are reissued before any restart
      CHECK(p.counts["channel_resets"] == 1 && p.counts["window_releases"] == 1);
      CHECK(p.counts["packet_gaps"] == 1 && p.counts["packets_missing"] == 1 && p.counts["reissues"] == 5);
      int gaps = 0;
      for (const Record& r : p.records)
        gaps += r.envelope.kind() == kKindGap && r.envelope.packet() == 1004 && r.envelope.data(0) == 1;
      CHECK_MSG(gaps == kLanes, "window_release_held: one gap event for 1004 in every lane");
      for (uint32_t packet = 1000; packet <= 1093; ++packet) {
        if (packet == 1001 || packet == 1004) continue;
        std::vector<const Record*> list = data_of(0, packet);
        bool held = packet >= 1005 && packet <= 1008;
        bool right = !list.empty();
        for (const Record* r : list) right &= !r->optional && bool(r->envelope.flags() & kFlagReissue) == held;
        CHECK_MSG(right, "window_release_held: " + std::to_string(packet) +
                             (held ? " reissued from its held copy" : " delivered live"));
      }
    } else if (name == "window_release_failed" || name == "window_release_lost") {
      // the header of 1067 or 1068 fills the window while E waits at 1004,
      // so 1004 is one gap, the held 1005 to 1008 are reissued, and 1067 is
      // a gap by the timer with no restart
      CHECK(p.counts["channel_resets"] == 1 && p.counts["timeouts"] == 1);
      CHECK(p.counts["packet_gaps"] == 2 && p.counts["packets_missing"] == 2 && p.counts["reissues"] == 5);
      int gaps = 0;
      for (const Record& r : p.records)
        gaps += r.envelope.kind() == kKindGap && r.envelope.data(0) == 1 &&
                (r.envelope.packet() == 1004 || r.envelope.packet() == 1067);
      CHECK_MSG(gaps == 2 * kLanes, name + ": one gap event each for 1004 and 1067 in every lane");
      for (uint32_t packet = 1000; packet <= 1093; ++packet) {
        if (packet == 1001 || packet == 1004 || packet == 1067) continue;
        std::vector<const Record*> list = data_of(0, packet);
        bool held = packet >= 1005 && packet <= 1008;
        bool right = !list.empty();
        for (const Record* r : list) right &= !r->optional && bool(r->envelope.flags() & kFlagReissue) == held;
        CHECK_MSG(right, name + ": " + std::to_string(packet) +
                             (held ? " reissued from its held copy" : " delivered live"));
      }
    } else if (name == "sys_reset_old_groups") {
      int filtered = 0;
      for (const Record& r : p.records)
        filtered += r.envelope.kind() == kKindData && r.envelope.packet() >= 5 && r.envelope.packet() <= 7;
      CHECK_MSG(filtered == 0, "sys_reset_old_groups: packets 5 to 7 are filtered out");
      CHECK(p.counts["packet_gaps"] == 2 && p.counts["packets_missing"] == 6);
    } else if (name == "bucket_restores") {
      CHECK(p.counts["failed_first_copies"] == 3 && p.counts["reissues"] == 3);
    } else if (name == "event_beside_backlog") {
      CHECK(p.counts["packet_gaps"] == 12);
      for (int l = 0; l < kLanes; ++l) CHECK(p.drops_possible[l] == (l == 15));
    } else if (name == "lat_fail_chains") {
      CHECK(p.counts["failed_first_copies"] == 9 && p.counts["reissues"] == 9);
    } else if (name == "lat_fail_one_chain") {
      CHECK(p.counts["failed_first_copies"] == 3 && p.counts["reissues"] == 3);
    } else if (name == "lat_fail_run" || name == "lat_fail_together") {
      CHECK(p.counts["failed_first_copies"] == 6 && p.counts["reissues"] == 6 && p.counts["demotions"] == 3);
    } else if (name == "lat_hot_instruments" || name == "lat_restore_behind" ||
               name == "lat_filter_set") {
      // hot entries of the live packet carry the gap flag, and the reissue
      // delivers the same instruments late
      long hot = name == "lat_hot_instruments" ? 48 : 6;
      CHECK(p.counts["failed_first_copies"] == 3 && p.counts["reissues"] == 3);
      CHECK(p.counts["verdict_deliver_gap"] == hot && p.counts["verdict_deliver_late"] == hot);
      for (const Record& r : p.records) {
        if (r.envelope.kind() != kKindData) continue;
        if (r.envelope.flags() & kFlagGap) CHECK(r.envelope.packet() == 4 && r.envelope.flags() == kFlagGap);
        if (r.envelope.flags() & kFlagLate)
          CHECK(r.envelope.packet() == 3 && r.envelope.flags() == (kFlagLate | kFlagReissue | kFlagLineB));
      }
      if (name == "lat_filter_set")
        for (uint32_t instrument : {4111u, 4629u, 4884u})
          CHECK_MSG(find_record(p, [&](const Record& r) {
                      return r.envelope.data(0) == instrument && r.envelope.packet() == 4 &&
                             r.envelope.flags() == 0;
                    }),
                    "lat_filter_set: unwritten instruments of chain 7 delivered without flags");
    } else if (name == "lat_fail_alternating") {
      // the first X and Y entries after the failure find the undone values,
      // and the reissue from line B delivers the failed packet late
      CHECK(p.counts["failed_first_copies"] == 2 && p.counts["reissues"] == 2 && p.counts["demotions"] == 2);
      CHECK(p.counts["verdict_deliver_gap"] == 4 && p.counts["verdict_deliver_late"] == 44);
      for (int c = 0; c < 2; ++c) {
        std::vector<const Record*> live = data_of(c, 3);
        CHECK(live.size() == 22);
        for (const Record* r : live)
          CHECK(r->envelope.flags() == (r->index <= 2 ? kFlagGap : 0) && r->last_byte != 0 && !r->optional);
        for (uint32_t packet = 4; packet <= 5; ++packet) {
          std::vector<const Record*> later = data_of(c, packet);
          CHECK(later.size() == 22);
          for (const Record* r : later) CHECK(r->envelope.flags() == kFlagLineB && r->last_byte != 0);
        }
      }
    } else if (name == "lat_fail_rotation") {
      // as lat_fail_alternating, with X, Y and Z in turn in 45-entry packets
      CHECK(p.counts["failed_first_copies"] == 1 && p.counts["reissues"] == 1 && p.counts["demotions"] == 1);
      CHECK(p.counts["verdict_deliver_gap"] == 3 && p.counts["verdict_deliver_late"] == 45);
      std::vector<const Record*> live = data_of(0, 3);
      CHECK(live.size() == 45);
      for (const Record* r : live)
        CHECK(r->envelope.flags() == (r->index <= 3 ? kFlagGap : 0) && r->last_byte != 0 && !r->optional);
      for (uint32_t packet = 4; packet <= 5; ++packet) {
        std::vector<const Record*> later = data_of(0, packet);
        CHECK(later.size() == 45);
        for (const Record* r : later) CHECK(r->envelope.flags() == kFlagLineB && r->last_byte != 0);
      }
    } else if (name == "lat_fail_replaying") {
      CHECK(p.counts["failed_first_copies"] == 6 && p.counts["reissues"] == 3);
      for (const Record* r : data_of(0, 5)) CHECK(r->envelope.flags() == 0 && r->last_byte != 0);
    } else if (name == "lat_filter_generation") {
      CHECK(p.counts["failed_first_copies"] == 1 && p.counts["packet_gaps"] == 1 &&
            p.counts["verdict_deliver_gap"] == 1);
      std::vector<const Record*> live = data_of(0, 134);
      CHECK(live.size() == 44);
      for (const Record* r : live)
        CHECK(r->envelope.flags() == (r->envelope.data(0) == 4103 ? kFlagGap : 0));
    } else if (name == "s3_failed_ends") {
      CHECK(p.counts["failed_first_copies"] == 2 && p.counts["packet_gaps"] == 1);
      std::vector<const Record*> again = data_of(0, 5);
      int fresh = 0;
      for (const Record* r : again)
        fresh += r->envelope.data(0) >= 4128 && r->envelope.data(0) <= 4130 && r->envelope.flags() == 0;
      CHECK_MSG(fresh == 3, "s3_failed_ends: line A's packet 5 finds Q's instruments undone");
    } else if (name == "lat_restart_events") {
      CHECK(p.counts["channel_resets"] == 18);
    } else if (name == "lat_gap_events") {
      CHECK(p.counts["packet_gaps"] == 18 && p.counts["channel_resets"] == 3);
    } else if (name == "lat_fail_shared_sets") {
      CHECK(p.counts["failed_first_copies"] == 3 && p.counts["reissues"] == 3);
      for (int c = 0; c < kChannels; ++c) {
        std::vector<const Record*> live = data_of(c, 4);
        CHECK(live.size() == 44);
        for (const Record* r : live) CHECK(r->envelope.flags() == 0 && r->last_byte != 0);
      }
    } else if (name == "event_stopped_limit") {
      CHECK(p.counts["packet_gaps"] == 20 && p.drops_possible[5]);
      int lane5 = 0;
      for (const EventDrop& d : p.event_drops) lane5 += d.lane == 5;
      CHECK_MSG(lane5 == 4 && p.event_drops.size() == 4, "event_stopped_limit: lane 5 counts four drops");
    } else if (name == "event_reserve_full") {
      CHECK(p.counts["packet_gaps"] == 39 && p.counts["channel_resets"] == 3);
      CHECK_MSG(p.event_drops.size() == 7 * kLanes, "event_reserve_full: seven drops in every lane");
    } else if (name == "lat_two_first_copies") {
      CHECK(p.counts["failed_first_copies"] == 1 && p.counts["reissues"] == 0 &&
            p.counts["packet_gaps"] == 0);
      int from_b = 0;
      for (const Record* r : data_of(0, 1004)) from_b += r->envelope.flags() == kFlagLineB;
      for (const Record* r : data_of(2, 3007)) from_b += r->envelope.flags() == kFlagLineB;
      CHECK_MSG(from_b == 10, "lat_two_first_copies: B's 1004 and 3007 are live first copies");
    } else if (name == "lat_reissue_ahead") {
      CHECK(p.counts["failed_first_copies"] == 3 && p.counts["reissues"] == 3 &&
            p.counts["packet_gaps"] == 0);
      int from_b = 0, reissued = 0;
      for (uint32_t packet = 2; packet <= 32; packet += 2) {
        for (const Record* r : data_of(0, 1000 + packet)) from_b += r->envelope.flags() == kFlagLineB;
        for (const Record* r : data_of(2, 3000 + packet)) from_b += r->envelope.flags() == kFlagLineB;
      }
      for (uint32_t packet = 2001; packet <= 2003; ++packet) {
        uint8_t standby = packet == 2002 ? 0 : kFlagLineB;
        for (const Record* r : data_of(1, packet)) reissued += r->envelope.flags() == (kFlagReissue | standby);
      }
      CHECK_MSG(from_b == 32, "lat_reissue_ahead: B's even packets are live first copies");
      CHECK_MSG(reissued == 3 * 28, "lat_reissue_ahead: every packet of channel 1 is reissued whole");
    } else if (name == "lat_backlog_drain") {
      for (int l = 0; l < kLanes; ++l) CHECK(p.drops_possible[l] == (l == 3 || l == 9));
    } else if (name == "lat_backlog_resume") {
      CHECK(p.counts["first_copies"] == 420);
      for (int l = 0; l < kLanes; ++l) CHECK(p.drops_possible[l] == (l == 4 || l == 11));
    } else if (name == "event_offered_retrain") {
      CHECK(p.counts["packet_gaps"] == 1 && p.counts["channel_resets"] == 3);
      for (int l = 0; l < kLanes; ++l) CHECK(p.drops_possible[l] == (l == 9));
    } else if (name == "credit_recheck") {
      for (int l = 0; l < kLanes; ++l) CHECK(p.drops_possible[l] == (l == 12));
    } else if (name == "lane_reset_events") {
      // lane 6 keeps the events decided after its reset and may lose those before
      int kept = 0, loose = 0;
      for (const Record& r : p.records) {
        if (r.lane != 6 || r.envelope.kind() != kKindGap) continue;
        if (r.optional) ++loose;
        else ++kept;
        CHECK_MSG(r.optional == (r.time_low < 288800 + kGuardRegister + kRequestTime),
                  "lane_reset_events: lane 6 events optional up to the reset's guard");
      }
      CHECK(kept == 3 && loose == 3 && p.counts["packet_gaps"] == 6);
      for (int l = 0; l < kLanes; ++l) CHECK(p.drops_possible[l] == (l == 6));
    } else if (name == "corrupt_overlap") {
      int late = 0, gap = 0;
      for (const Record& r : p.records) {
        if (r.envelope.kind() != kKindData || r.envelope.channel() != 0) continue;
        late += r.envelope.packet() == 5 && r.envelope.flags() == (kFlagLate | kFlagLineB);
        gap += r.envelope.packet() == 6 && (r.envelope.flags() & kFlagGap);
      }
      CHECK(late == 8 && gap == 8);
      CHECK(find_record(p, [](const Record& r) {
        return r.envelope.kind() == kKindRetract && r.envelope.packet() == (5u ^ (1u << 20));
      }));
    } else if (name == "long_full") {
      CHECK(p.counts["packet_gaps"] == 0 && p.counts["reissues"] == 0);
      CHECK(p.counts["first_copies"] == 750 && p.counts["standby_stored"] == 733);
      for (int l = 0; l < kLanes; ++l) CHECK(!p.drops_possible[l]);

      // a copy lost on the leading line is delivered live from the lagging one
      int failed_over = 0;
      for (const Record* r : data_of(0, 81)) failed_over += r->envelope.flags() == kFlagLineB;
      for (const Record* r : data_of(1, 97)) failed_over += r->envelope.flags() == 0;
      for (const Record* r : data_of(2, 113)) failed_over += r->envelope.flags() == kFlagLineB;
      CHECK_MSG(failed_over == 3 * 44, "long_full: lost leading copies failed over live");
    }
  }
}

int main(int argc, char** argv) {
  std::string cases = argc > 1 ? argv[1] : "../tests/cases";
  if (argc > 2) scratch = argv[2];
  try {
    test_checksums();
    test_decoding();
    test_verdicts();
    test_restore();
    test_steering();
    test_packing();
    test_guards();
    test_reissue_sharing();
    test_live_load();
    test_slot_sharing();
    test_reissue_ring();
    test_check_order(cases);
    test_compare(cases);
    test_event_limits(cases);
    test_receive_window(cases);
    test_lane_reset(cases);
    test_counterexamples(cases);
    test_compare_files(cases);
    test_restart_and_silence(cases);
    test_scenarios(cases);
  } catch (const std::exception& error) {
    CHECK_MSG(false, std::string("exception: ") + error.what());
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
