// Two-clock FIFO restart with paired resets, explicit-state check
//
// The writer and reader follow fifo_wr_ctrl, fifo_rd_ctrl and fifo_phase edge by edge. Each side
// has the reset synchronizer of its own pin and one of the partner's pin, and is held in reset
// while either shows a reset. Reset clears the side's restart phase, its views of the partner
// (pointer and overflow bit zero, phase 3) and the writer's overflow bit, and the pointer one
// edge after the phase leaves 3. Out of reset the writer steps from phase k to k + 1 when it sees
// the reader at k, and the reader from k to k + 1 when it sees the writer at k + 1. A side at
// phase 3 runs while it sees the partner at 3; once it has run, or for the reader at once,
// seeing the partner anywhere else restarts it, which clears like a reset. Before running, a
// side that sees the partner behind where it can be steps back one phase. A side acts only on a
// view sampled since its own latest change of phase, so it waits one edge after every step,
// restart and reset edge. An elastic buffer overflow sets the writer's overflow bit, and the
// running reader restarts on seeing it.
//
// The clocks step in any order (--ratio 0, which includes a clock stopped for any time), or with
// at most RATIO edges of one between two of the other, where --stops N lets each clock stop N
// times for any time. A bit that changed at the sender's latest edge may be sampled either way by
// the receiver's next edge, and a pin released since a side's last edge may be sampled either
// way by that side's first synchronizer flop. Each pin may fall RESETS times at any moment and
// rise at any moment after, with no minimum length, so one-sided, overlapping, nested and
// staggered resets of every length are covered, in every order of assertion and release.
//
// Checked once both pins have been low together for POWERUP edges of each clock:
//  - every word read is the one written at the reader's pointer, since the reader's last clear,
//    by one generation of the writer (the words written between two clears of the writer);
//  - from every reachable state with both pins released and both clocks running, a way to both
//    sides running;
//  - with --powerup (random register values at the start, both pins low), every register of
//    the crossing holds one value while the power-up reset lasts, once POWERUP edges of each
//    clock have passed;
//  - with --cycle-check, that no schedule of the clocks keeps the sides restarting for ever, and
//    the most edges of each clock before both sides run, from any restarting state, which
//    --bound N holds to N edges of the slower clock;
//  - with --stale-check, that the exchange and not the buffer's depth limits the words that the
//    writer writes while the reader is not at phase 3.
//
// The options after --no-partner-reset in main() each take one part of the rule out, to show
// which parts the checks need; --no-settle gives release 1.1's rule.

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <algorithm>
#include <cstring>
#include <string>
#include <vector>

namespace {

int AW = 1;
int N, D, MASK, WOB, ROB;
int RATIO = 2;
int RESETS = 2;
int STOPS = 0;
int POWERUP = 6;
bool POWERUP_START = false;
bool OVERFLOW_RESTART = false;
bool PARTNER_RESET = true;
bool STEP_BACK = true;
bool ONE_WIRE = true;
bool LATE_POINTER = true;
bool CYCLE_CHECK = false;
bool CLEAR_VIEWS = true;
bool VIEW_AT_3 = true;
bool SETTLE = true;
bool STALE_CHECK = false;
unsigned most_stale = 0;
bool SHOW_LONGEST = false;
int BOUND = 0;
uint64_t MAX_STATES = 300000000ULL;

struct Sync {
  uint8_t q1, q2, s1, s2;
};

struct State {
  // writer: phase, pointer, overflow bit, two stages of the reader's outputs
  uint8_t w_phase, w_ran, w_ptr, w_ovf, w_v1, w_v2, w_settled, w_stale;
  Sync w_own, w_part;
  // reader: phase, pointer, two stages of the writer's outputs
  uint8_t r_phase, r_ran, r_ptr, r_v1, r_v2, r_settled;
  Sync r_own, r_part;
  // checker: for each slot whether it was written since the reader's last clear, and the
  // writer's pointer and generation at the write; the writer's generation, and the generation
  // that the reader has read from since its last clear
  uint8_t valid, w_gen, w_wrote, r_gen, r_locked;
  uint8_t seq[8], gen[8];
  // changed output bits, pins and budgets
  uint8_t w_chg, r_chg;
  uint8_t w_pin, r_pin, w_fresh, r_fresh, w_budget, r_budget, pu_w, pu_r;
  // clocks stopped, and stops left
  uint8_t w_stop, r_stop, w_stops, r_stops;
  int8_t run;
};

using Key = unsigned __int128;

struct Packer {
  Key key = 0;
  int at = 0;
  void put(unsigned value, int bits) {
    key |= (Key)(value & ((1u << bits) - 1)) << at;
    at += bits;
  }
};

struct Unpacker {
  Key key;
  int at = 0;
  unsigned get(int bits) {
    unsigned value = (unsigned)(key >> at) & ((1u << bits) - 1);
    at += bits;
    return value;
  }
};

void put_sync(Packer &p, const Sync &s) {
  p.put(s.q1, 1);
  p.put(s.q2, 1);
  p.put(s.s1, 1);
  p.put(s.s2, 1);
}

Sync get_sync(Unpacker &u) {
  Sync s;
  s.q1 = u.get(1);
  s.q2 = u.get(1);
  s.s1 = u.get(1);
  s.s2 = u.get(1);
  return s;
}

Key pack(const State &s) {
  Packer p;
  int pb = AW + 1;
  p.put(s.w_phase, 2); p.put(s.w_ran, 1); p.put(s.w_ptr, pb); p.put(s.w_ovf, 1); p.put(s.w_v1, ROB); p.put(s.w_v2, ROB);
  put_sync(p, s.w_own); put_sync(p, s.w_part); p.put(s.w_settled, 1); if (STALE_CHECK) p.put(s.w_stale, 3);
  p.put(s.r_phase, 2); p.put(s.r_ran, 1); p.put(s.r_ptr, pb); p.put(s.r_v1, WOB); p.put(s.r_v2, WOB);
  put_sync(p, s.r_own); put_sync(p, s.r_part); p.put(s.r_settled, 1);
  p.put(s.valid, D); p.put(s.w_gen, 2); p.put(s.w_wrote, 1); p.put(s.r_gen, 2); p.put(s.r_locked, 1);
  for (int i = 0; i < D; i++) {
    p.put(s.seq[i], pb);
    p.put(s.gen[i], 2);
  }
  p.put(s.w_chg, WOB); p.put(s.r_chg, ROB);
  p.put(s.w_pin, 1); p.put(s.r_pin, 1); p.put(s.w_fresh, 2); p.put(s.r_fresh, 2);
  p.put(s.w_budget, 2); p.put(s.r_budget, 2); p.put(s.pu_w, 4); p.put(s.pu_r, 4);
  p.put(s.w_stop, 1); p.put(s.r_stop, 1); p.put(s.w_stops, 2); p.put(s.r_stops, 2);
  p.put((unsigned)(s.run + 4), 4);
  if (p.at > 128) {
    fprintf(stderr, "state does not fit\n");
    exit(2);
  }
  return p.key;
}

State unpack(Key key) {
  Unpacker u{key};
  State s;
  int pb = AW + 1;
  s.w_phase = u.get(2); s.w_ran = u.get(1); s.w_ptr = u.get(pb); s.w_ovf = u.get(1); s.w_v1 = u.get(ROB); s.w_v2 = u.get(ROB);
  s.w_own = get_sync(u); s.w_part = get_sync(u); s.w_settled = u.get(1); s.w_stale = STALE_CHECK ? u.get(3) : 0;
  s.r_phase = u.get(2); s.r_ran = u.get(1); s.r_ptr = u.get(pb); s.r_v1 = u.get(WOB); s.r_v2 = u.get(WOB);
  s.r_own = get_sync(u); s.r_part = get_sync(u); s.r_settled = u.get(1);
  s.valid = u.get(D); s.w_gen = u.get(2); s.w_wrote = u.get(1); s.r_gen = u.get(2); s.r_locked = u.get(1);
  for (int i = 0; i < 8; i++) s.seq[i] = s.gen[i] = 0;
  for (int i = 0; i < D; i++) {
    s.seq[i] = u.get(pb);
    s.gen[i] = u.get(2);
  }
  s.w_chg = u.get(WOB); s.r_chg = u.get(ROB);
  s.w_pin = u.get(1); s.r_pin = u.get(1); s.w_fresh = u.get(2); s.r_fresh = u.get(2);
  s.w_budget = u.get(2); s.r_budget = u.get(2); s.pu_w = u.get(4); s.pu_r = u.get(4);
  s.w_stop = u.get(1); s.r_stop = u.get(1); s.w_stops = u.get(2); s.r_stops = u.get(2);
  s.run = (int8_t)((int)u.get(4) - 4);
  return s;
}

int gray(int b) { return b ^ (b >> 1); }

int ungray(int g) {
  int b = 0;
  for (int i = AW; i >= 0; i--) b |= (((g >> i) ^ (b >> (i + 1))) & 1) << i;
  return b;
}

// Phase 0..3 on two wires in Gray code, so that every step changes one wire
int phase_wires(int phase) { return gray(phase); }
int phase_of(int wires) { return wires == 0 ? 0 : wires == 1 ? 1 : wires == 3 ? 2 : 3; }

// Outputs: pointer in Gray code, phase wires above it, and the writer's overflow bit on top
int w_out(const State &s) {
  return gray(s.w_ptr) | (phase_wires(s.w_phase) << (AW + 1)) | (s.w_ovf << (AW + 3));
}
int r_out(const State &s) { return gray(s.r_ptr) | (phase_wires(s.r_phase) << (AW + 1)); }

// Reset value of the views of the partner: pointer and overflow bit zero, phase wires showing
// phase 3, so that no step is taken on a view that has not yet been filled from the partner
int view_reset() { return VIEW_AT_3 ? phase_wires(3) << (AW + 1) : 0; }

// Reset synchronizer: asynchronous clear while the pin is low, then two plain flops
int sync_edges(const Sync &in, bool pin_low, bool fresh, Sync out[2]) {
  if (pin_low) {
    out[0] = {0, 0, (uint8_t)(1 - in.q2), in.s1};
    return 1;
  }
  out[0] = {1, in.q1, (uint8_t)(1 - in.q2), in.s1};
  if (!fresh) return 1;
  out[1] = {0, in.q1, (uint8_t)(1 - in.q2), in.s1};
  return 2;
}

std::vector<int> samples(int sent, int changed, int bits) {
  std::vector<int> out;
  for (int m = 0; m < (1 << bits); m++) {
    if ((m & ~changed) != 0) continue;
    out.push_back(sent ^ m);
  }
  return out;
}

struct Step {
  State state;
  const char *error;
};

// While the partner's clock is stopped a side steps freely
bool step_run(const State &s, int side, State &t) {
  if (!RATIO) return true;
  if (side > 0 ? s.r_stop : s.w_stop) {
    t.run = 0;
    return true;
  }
  int run = side > 0 ? (s.run > 0 ? s.run + 1 : 1) : (s.run < 0 ? s.run - 1 : -1);
  if (run > RATIO || -run > RATIO) return false;
  t.run = run;
  return true;
}

// The exchange of one side: the next phase, whether the side restarts, and whether it runs.
// The writer leads and the reader follows: the writer steps from phase k to k + 1 when it sees
// the reader at k, and the reader steps from k to k + 1 when it sees the writer at k + 1, so
// that each step answers one of the partner's. A side at phase 3 runs while it sees the partner
// at 3. A side that has run restarts, and clears like a reset, once it sees the partner
// anywhere else. Before running, a side that sees the partner behind where it should be steps
// back one phase, which needs no clear, since nothing has run.
struct Exchange {
  int next;
  bool restart;
  bool running;
  bool ran;
};

Exchange exchange(bool writer, int phase, bool ran, int seen, bool rst) {
  Exchange e{phase, false, false, ran};
  if (rst) {
    // Phase 2 goes back through 1, so that every step changes one wire
    e.next = phase == 2 && ONE_WIRE ? 1 : 0;
    e.ran = false;
    return e;
  }
  if (phase == 3) {
    if (seen == 3) {
      e.running = true;
      e.ran = true;
    } else if (ran || seen <= 1 || !writer) {
      e.restart = true;
      e.next = 0;
      e.ran = false;
    }
    return e;
  }
  // The writer steps on seeing the reader at its own phase, and finds the reader there or one
  // behind; the reader steps on seeing the writer one ahead, and finds the writer there or at
  // its own phase
  int step_at = writer ? phase : phase + 1;
  int lowest = writer ? phase - 1 : phase;
  if (seen == step_at) e.next = phase + 1;
  else if (seen < lowest && STEP_BACK) e.next = phase - 1;
  return e;
}

bool powered(const State &s);

void writer_edge(const State &s, std::vector<Step> &out) {
  if (s.w_stop) return;
  int view = s.w_v2;
  int seen = phase_of((view >> (AW + 1)) & 3);
  int rb = ungray(view & MASK);
  bool rst = s.w_own.s2 || (PARTNER_RESET && s.w_part.s2);
  Exchange e = exchange(true, s.w_phase, s.w_ran, seen, rst);
  // A side acts only on a view sampled since its own latest change
  if (!rst && !s.w_settled) e = Exchange{s.w_phase, false, false, s.w_ran != 0};
  bool clear = rst || e.restart;
  bool full = ((s.w_ptr - rb + N) % N) == D;
  int slot = s.w_ptr % D;

  for (int push = 0; push < 2; push++) {
    bool accept = push && e.running && !full && !s.w_ovf;
    const char *error = nullptr;
    State base = s;
    if (accept) {
      base.valid |= 1 << slot;
      base.seq[slot] = s.w_ptr;
      base.gen[slot] = s.w_gen;
      base.w_wrote = 1;
    }
    // A new generation of words starts at a clear after a write
    if (clear && base.w_wrote) {
      base.w_gen = (s.w_gen + 1) & 3;
      base.w_wrote = 0;
    }
    base.w_phase = e.next;
    base.w_ran = e.ran;
    base.w_settled = !SETTLE || (!clear && e.next == s.w_phase);
    // Words written while the reader is not at phase 3, since this side's last clear
    base.w_stale = clear ? 0 : accept && s.r_phase != 3 && s.w_stale < 7 ? s.w_stale + 1 : s.w_stale;
    if (base.w_stale > most_stale && powered(s)) most_stale = base.w_stale;
    base.w_ptr = (LATE_POINTER ? s.w_phase == 0 : clear) ? 0 : accept ? (s.w_ptr + 1) % N : s.w_ptr;
    base.w_ovf = clear ? 0 : (s.w_ovf || (OVERFLOW_RESTART && e.running && full));
    base.w_chg = w_out(base) ^ w_out(s);
    base.r_chg = 0;
    base.w_fresh = 0;
    if (s.w_pin && s.r_pin && s.pu_w < POWERUP) base.pu_w = s.pu_w + 1;
    if (!step_run(s, 1, base)) return;

    Sync own[2], part[2];
    int n_own = sync_edges(s.w_own, s.w_pin, s.w_fresh & 1, own);
    int n_part = sync_edges(s.w_part, s.r_pin, s.w_fresh & 2, part);
    std::vector<int> sampled = samples(r_out(s), s.r_chg, ROB);
    for (int i = 0; i < n_own; i++)
      for (int j = 0; j < n_part; j++)
        for (int v : sampled) {
          State t = base;
          t.w_own = own[i];
          t.w_part = part[j];
          t.w_v1 = clear && CLEAR_VIEWS ? view_reset() : v;
          t.w_v2 = clear && CLEAR_VIEWS ? view_reset() : s.w_v1;
          out.push_back({t, error});
          if (clear && CLEAR_VIEWS) break;
        }
  }
}

void reader_edge(const State &s, std::vector<Step> &out) {
  if (s.r_stop) return;
  int view = s.r_v2;
  int seen = phase_of((view >> (AW + 1)) & 3);
  int wg = view & MASK;
  int ovf = (view >> (AW + 3)) & 1;
  bool rst = s.r_own.s2 || (PARTNER_RESET && s.r_part.s2);
  Exchange e = exchange(false, s.r_phase, s.r_ran, seen, rst);
  if (!rst && !s.r_settled) e = Exchange{s.r_phase, false, false, s.r_ran != 0};
  bool request = OVERFLOW_RESTART && e.running && ovf;
  if (request) {
    e.restart = true;
    e.running = false;
    e.ran = false;
    e.next = 0;
  }
  bool running = e.running;
  bool clear = rst || e.restart;
  bool empty = !running || wg == gray(s.r_ptr);
  int slot = s.r_ptr % D;

  for (int pop = 0; pop < 2; pop++) {
    bool accept = pop && !empty;
    const char *error = nullptr;
    State base = s;
    if (accept) {
      // The word must be the one written at this pointer, since the reader's last clear, by
      // the same generation of the writer as every word read since that clear
      if (!((s.valid >> slot) & 1)) error = "read of a slot not written since the reader's clear";
      else if (s.seq[slot] != s.r_ptr) error = "read of a word written at another pointer";
      else if (s.r_locked && s.gen[slot] != s.r_gen) error = "read of words from two generations of the writer";
      base.valid &= ~(1 << slot);
      base.r_gen = s.gen[slot];
      base.r_locked = 1;
    }
    if (clear) {
      // Words left from before the restart are dropped
      base.valid = 0;
      base.r_locked = 0;
    }
    base.r_phase = e.next;
    base.r_ran = e.ran;
    base.r_settled = !SETTLE || (!clear && e.next == s.r_phase);
    base.r_ptr = (LATE_POINTER ? s.r_phase == 0 : clear) ? 0 : accept ? (s.r_ptr + 1) % N : s.r_ptr;
    base.r_chg = r_out(base) ^ r_out(s);
    base.w_chg = 0;
    base.r_fresh = 0;
    if (s.w_pin && s.r_pin && s.pu_r < POWERUP) base.pu_r = s.pu_r + 1;
    if (!step_run(s, -1, base)) return;

    Sync own[2], part[2];
    int n_own = sync_edges(s.r_own, s.r_pin, s.r_fresh & 1, own);
    int n_part = sync_edges(s.r_part, s.w_pin, s.r_fresh & 2, part);
    std::vector<int> sampled = samples(w_out(s), s.w_chg, WOB);
    for (int i = 0; i < n_own; i++)
      for (int j = 0; j < n_part; j++)
        for (int v : sampled) {
          State t = base;
          t.r_own = own[i];
          t.r_part = part[j];
          t.r_v1 = clear && CLEAR_VIEWS ? view_reset() : v;
          t.r_v2 = clear && CLEAR_VIEWS ? view_reset() : s.r_v1;
          out.push_back({t, error});
          if (clear && CLEAR_VIEWS) break;
        }
  }
}

bool powered(const State &s) { return s.pu_w >= POWERUP && s.pu_r >= POWERUP; }

// Pins fall at any time while the budget lasts, and rise at any time after power-up
void pin_events(const State &s, std::vector<Step> &out) {
  for (int side = 0; side < 2; side++) {
    State t = s;
    uint8_t &pin = side ? t.r_pin : t.w_pin;
    uint8_t &budget = side ? t.r_budget : t.w_budget;
    Sync &own = side ? t.r_own : t.w_own;
    Sync &part = side ? t.w_part : t.r_part;
    if (pin) {
      if (!powered(s)) continue;
      pin = 0;
      (side ? t.r_fresh : t.w_fresh) |= 1;
      (side ? t.w_fresh : t.r_fresh) |= 2;
    } else {
      if (!budget) continue;
      pin = 1;
      budget--;
      own.q1 = own.q2 = 0;
      part.q1 = part.q2 = 0;
    }
    out.push_back({t, nullptr});
  }
  // One clock stops at any time while its budget lasts, and runs again at any time
  for (int side = 0; side < 2; side++) {
    State t = s;
    uint8_t &stop = side ? t.r_stop : t.w_stop;
    uint8_t &stops = side ? t.r_stops : t.w_stops;
    if (stop) {
      stop = 0;
      t.run = 0;
    } else {
      if (!stops || s.w_stop || s.r_stop || !powered(s)) continue;
      stop = 1;
      stops--;
    }
    out.push_back({t, nullptr});
  }
}

void successors(const State &s, bool resets, std::vector<Step> &out) {
  out.clear();
  writer_edge(s, out);
  reader_edge(s, out);
  if (resets) pin_events(s, out);
}

// Open-addressing set of packed states, each with the index of its parent
struct Table {
  std::vector<Key> keys;
  std::vector<uint32_t> parent;
  std::vector<uint32_t> slots;
  uint64_t mask;

  explicit Table(uint64_t capacity) {
    uint64_t size = 1;
    while (size < capacity * 2) size <<= 1;
    slots.assign(size, UINT32_MAX);
    mask = size - 1;
    keys.reserve(capacity);
    parent.reserve(capacity);
  }

  static uint64_t hash(Key k) {
    uint64_t a = (uint64_t)k, b = (uint64_t)(k >> 64);
    uint64_t h = a * 0x9E3779B97F4A7C15ULL ^ (b + 0x632BE59BD9B4E019ULL) * 0xC2B2AE3D27D4EB4FULL;
    return h ^ (h >> 29);
  }

  // Index of the state, and whether it was new
  std::pair<uint32_t, bool> insert(Key k, uint32_t from) {
    uint64_t i = hash(k) & mask;
    while (slots[i] != UINT32_MAX) {
      if (keys[slots[i]] == k) return {slots[i], false};
      i = (i + 1) & mask;
    }
    slots[i] = keys.size();
    keys.push_back(k);
    parent.push_back(from);
    return {slots[i], true};
  }

  int64_t find(Key k) const {
    uint64_t i = hash(k) & mask;
    while (slots[i] != UINT32_MAX) {
      if (keys[slots[i]] == k) return slots[i];
      i = (i + 1) & mask;
    }
    return -1;
  }
};

void print_state(const char *label, const State &s) {
  printf("%s W phase=%d%s ptr=%d ovf=%d view=%x,%x rst=%d part=%d | R phase=%d%s ptr=%d view=%x,%x rst=%d part=%d | "
         "valid=%x gen=%d,%d%s pins=%d%d run=%d\n",
         label, s.w_phase, s.w_ran ? "r" : "", s.w_ptr, s.w_ovf, s.w_v1, s.w_v2, s.w_own.s2, s.w_part.s2, s.r_phase, s.r_ran ? "r" : "", s.r_ptr,
         s.r_v1, s.r_v2, s.r_own.s2, s.r_part.s2, s.valid, s.w_gen, s.r_gen, s.r_locked ? " locked" : "",
         s.w_pin, s.r_pin, s.run);
}

void print_trace(const Table &table, uint32_t index, int most) {
  std::vector<uint32_t> path;
  while (index != UINT32_MAX) {
    path.push_back(index);
    index = table.parent[index];
  }
  int first = (int)path.size() > most ? (int)path.size() - most : 0;
  for (int i = (int)path.size() - 1 - first; i >= 0; i--) print_state("  ", unpack(table.keys[path[i]]));
}

// Every register of the crossing, without the words, pins and counters
std::vector<int> registers(const State &s) {
  return {s.w_settled, s.r_settled, s.w_phase, s.w_ran, s.w_ptr, s.w_ovf, s.w_v1, s.w_v2,
          s.w_own.q1, s.w_own.q2, s.w_own.s1, s.w_own.s2, s.w_part.q1, s.w_part.q2, s.w_part.s1, s.w_part.s2,
          s.r_phase, s.r_ran, s.r_ptr, s.r_v1, s.r_v2,
          s.r_own.q1, s.r_own.q2, s.r_own.s1, s.r_own.s2, s.r_part.q1, s.r_part.q2, s.r_part.s1, s.r_part.s2};
}

std::vector<State> start_states(int samples_wanted, unsigned seed) {
  std::vector<State> starts;
  if (!POWERUP_START) {
    // Both sides running at every pointer
    for (int p = 0; p < N; p++) {
      State s{};
      Sync idle{1, 1, 0, 0};
      s.w_phase = s.r_phase = 3;
      s.w_ran = s.r_ran = 1;
      s.w_settled = s.r_settled = 1;
      s.w_ptr = s.r_ptr = p;
      s.w_v1 = s.w_v2 = r_out(s);
      s.r_v1 = s.r_v2 = w_out(s);
      s.w_own = s.w_part = s.r_own = s.r_part = idle;
      s.w_budget = s.r_budget = RESETS;
      s.w_stops = s.r_stops = STOPS;
      s.pu_w = s.pu_r = POWERUP;
      starts.push_back(s);
    }
    return starts;
  }
  srand(seed);
  auto bits = [](int n) { return rand() & ((1 << n) - 1); };
  for (int i = 0; i < samples_wanted; i++) {
    State s{};
    auto sync = [&]() { return Sync{0, 0, (uint8_t)bits(1), (uint8_t)bits(1)}; };
    s.w_settled = bits(1); s.r_settled = bits(1);
    s.w_phase = bits(2); s.w_ran = bits(1); s.w_ptr = bits(AW + 1); s.w_ovf = OVERFLOW_RESTART ? bits(1) : 0;
    s.w_v1 = bits(ROB); s.w_v2 = bits(ROB);
    s.w_own = sync(); s.w_part = sync();
    s.r_phase = bits(2); s.r_ran = bits(1); s.r_ptr = bits(AW + 1); s.r_v1 = bits(WOB); s.r_v2 = bits(WOB);
    s.r_own = sync(); s.r_part = sync();
    s.w_chg = (1 << WOB) - 1;
    s.r_chg = (1 << ROB) - 1;
    s.w_pin = s.r_pin = 1;
    s.w_budget = s.r_budget = RESETS;
    s.w_stops = s.r_stops = STOPS;
    starts.push_back(s);
  }
  return starts;
}

int run(int samples_wanted, unsigned seed) {
  Table table(MAX_STATES);
  std::vector<Step> next;
  for (const State &s : start_states(samples_wanted, seed)) table.insert(pack(s), UINT32_MAX);

  std::vector<std::vector<int>> at_powerup;
  for (uint64_t head = 0; head < table.keys.size(); head++) {
    State s = unpack(table.keys[head]);
    // Judged while the first reset lasts, before either pin has risen
    if (POWERUP_START && powered(s) && s.w_pin && s.r_pin && s.w_budget == RESETS && s.r_budget == RESETS) {
      std::vector<int> regs = registers(s);
      bool known = false;
      for (auto &r : at_powerup) known = known || r == regs;
      if (!known) {
        at_powerup.push_back(regs);
        if (at_powerup.size() > 1) {
          printf("FAIL: registers of the crossing differ at the end of the power-up reset\n");
          print_trace(table, head, 40);
          return 1;
        }
      }
    }
    successors(s, true, next);
    for (const Step &step : next) {
      // What the registers do before the power-up reset has reached them is not judged
      if (step.error && powered(s)) {
        printf("FAIL: %s\n", step.error);
        print_trace(table, head, 40);
        print_state("->", step.state);
        return 1;
      }
      table.insert(pack(step.state), head);
      if (table.keys.size() >= MAX_STATES) {
        printf("FAIL: more than %llu states, not decided\n", (unsigned long long)MAX_STATES);
        return 1;
      }
    }
  }
  printf("reachable states %zu\n", table.keys.size());
  if (STALE_CHECK) {
    printf("most words written while the reader is not at phase 3, in one session of the writer: %u\n", most_stale);
    if (most_stale >= (unsigned)D) {
      printf("FAIL: the buffer's depth, not the exchange, limits the words written into a stale session\n");
      return 1;
    }
  }
  if (POWERUP_START) printf("registers of the crossing at the end of the power-up reset: %zu value\n", at_powerup.size());

  // Liveness: every state with both pins released reaches both sides running without resets.
  // States with both pins released are closed under the edges, so the reverse graph is built
  // over them alone.
  uint64_t total = table.keys.size();
  std::vector<uint8_t> quiet(total, 0), live(total, 0), good_state(total, 0);
  std::vector<uint32_t> count(total + 1, 0);
  uint64_t quiet_states = 0;
  for (uint64_t i = 0; i < total; i++) {
    State s = unpack(table.keys[i]);
    quiet[i] = !s.w_pin && !s.r_pin && !s.w_stop && !s.r_stop;
    quiet_states += quiet[i];
  }
  // Two passes: count predecessors, then fill them
  for (int pass = 0; pass < 2; pass++) {
    std::vector<uint32_t> fill;
    std::vector<uint32_t> preds;
    if (pass == 1) {
      for (uint64_t i = 0; i < total; i++) count[i + 1] += count[i];
      fill.assign(count.begin(), count.end() - 1);
      preds.resize(count[total]);
    }
    for (uint64_t i = 0; i < total; i++) {
      if (!quiet[i]) continue;
      State s = unpack(table.keys[i]);
      successors(s, false, next);
      for (const Step &step : next) {
        int64_t j = table.find(pack(step.state));
        if (j < 0) {
          printf("FAIL: a successor without resets was not reached\n");
          return 1;
        }
        if (pass == 0) count[j + 1]++;
        else preds[fill[j]++] = i;
      }
    }
    if (pass == 1) {
      std::vector<uint32_t> queue;
      for (uint64_t i = 0; i < total; i++) {
        if (!quiet[i]) continue;
        State s = unpack(table.keys[i]);
        int w_seen = phase_of((s.w_v2 >> (AW + 1)) & 3);
        int r_seen = phase_of((s.r_v2 >> (AW + 1)) & 3);
        bool good = s.w_phase == 3 && s.r_phase == 3 && w_seen == 3 && r_seen == 3 && !s.w_ovf &&
                    !s.w_own.s2 && !s.w_part.s2 && !s.r_own.s2 && !s.r_part.s2 &&
                    !((s.r_v2 >> (AW + 3)) & 1);
        good_state[i] = good;
        if (good) {
          live[i] = 1;
          queue.push_back(i);
        }
      }
      for (size_t q = 0; q < queue.size(); q++) {
        uint32_t t = queue[q];
        for (uint32_t e = count[t]; e < count[t + 1]; e++) {
          uint32_t p = preds[e];
          if (!live[p]) {
            live[p] = 1;
            queue.push_back(p);
          }
        }
      }
      uint64_t stuck = 0;
      int64_t example = -1;
      for (uint64_t i = 0; i < total; i++)
        if (quiet[i] && !live[i]) {
          stuck++;
          if (example < 0) example = i;
        }
      printf("states with both pins released %llu, stuck %llu\n", (unsigned long long)quiet_states,
             (unsigned long long)stuck);
      if (stuck) {
        printf("FAIL: a restart that never ends\n");
        print_trace(table, example, 40);
        return 1;
      }

      // With --cycle-check, no cycle among the states outside both sides running, so that every
      // schedule of the clocks, not only some, ends the restart: states are peeled off from the
      // exit backwards, and whatever is left lies on a cycle or leads into one. Without it the
      // count is only printed.
      std::vector<uint8_t> inside(total, 0);
      std::vector<uint32_t> outdeg(total, 0);
      for (uint64_t i = 0; i < total; i++) inside[i] = quiet[i] && !good_state[i];
      for (uint64_t j = 0; j < total; j++) {
        if (!inside[j]) continue;
        for (uint32_t e = count[j]; e < count[j + 1]; e++)
          if (inside[preds[e]]) outdeg[preds[e]]++;
      }
      std::vector<uint32_t> peel;
      for (uint64_t i = 0; i < total; i++)
        if (inside[i] && !outdeg[i]) peel.push_back(i);
      uint64_t peeled = 0;
      for (size_t q = 0; q < peel.size(); q++) {
        uint32_t t = peel[q];
        peeled++;
        for (uint32_t e = count[t]; e < count[t + 1]; e++) {
          uint32_t p = preds[e];
          if (inside[p] && outdeg[p] && --outdeg[p] == 0) peel.push_back(p);
        }
      }
      uint64_t inside_states = 0, cyclic = 0;
      int64_t loop = -1;
      for (uint64_t i = 0; i < total; i++) {
        if (!inside[i]) continue;
        inside_states++;
        if (outdeg[i]) {
          cyclic++;
          if (loop < 0) loop = i;
        }
      }
      printf("states restarting %llu, on or into a cycle %llu\n", (unsigned long long)inside_states,
             (unsigned long long)cyclic);

      // Without cycles the peeling order is a reverse topological order, so the most edges of
      // each clock on any way out of a restarting state follow from its successors
      if (!cyclic) {
        std::vector<uint16_t> most_w(total, 0), most_r(total, 0), most_all(total, 0);
        uint32_t bound_w = 0, bound_r = 0, bound_all = 0;
        int64_t longest = -1;
        for (uint32_t t : peel) {
          State s = unpack(table.keys[t]);
          for (int side = 0; side < 2; side++) {
            next.clear();
            if (side == 0) writer_edge(s, next);
            else reader_edge(s, next);
            for (const Step &step : next) {
              int64_t j = table.find(pack(step.state));
              if (j < 0) {
                printf("FAIL: a successor without resets was not reached\n");
                return 1;
              }
              uint32_t w = inside[j] ? most_w[j] : 0, r = inside[j] ? most_r[j] : 0;
              uint32_t all = inside[j] ? most_all[j] : 0;
              most_w[t] = std::max<uint32_t>(most_w[t], w + (side == 0));
              most_r[t] = std::max<uint32_t>(most_r[t], r + (side == 1));
              most_all[t] = std::max<uint32_t>(most_all[t], all + 1);
            }
          }
          bound_w = std::max<uint32_t>(bound_w, most_w[t]);
          bound_r = std::max<uint32_t>(bound_r, most_r[t]);
          if (most_all[t] > bound_all) {
            bound_all = most_all[t];
            longest = t;
          }
        }
        printf("bound: both sides run within %u writer edges and %u reader edges, %u edges in all\n", bound_w,
               bound_r, bound_all);
        printf("bound in edges of the slower clock: %u\n", std::min(bound_w, bound_r));
        if (BOUND && std::min(bound_w, bound_r) > (uint32_t)BOUND) {
          printf("FAIL: the restart takes more than the %d edges of the slower clock that the text gives\n", BOUND);
          return 1;
        }
        if (longest >= 0 && SHOW_LONGEST) {
          printf("the way in:\n");
          print_trace(table, longest, 60);
          printf("the longest way out:\n");
          int64_t at = longest;
          while (at >= 0 && inside[at]) {
            State s = unpack(table.keys[at]);
            int64_t step_to = -1;
            for (int side = 0; side < 2 && step_to < 0; side++) {
              next.clear();
              if (side == 0) writer_edge(s, next);
              else reader_edge(s, next);
              for (const Step &step : next) {
                int64_t j = table.find(pack(step.state));
                uint32_t all = inside[j] ? most_all[j] : 0;
                if (all + 1 == most_all[at]) {
                  step_to = j;
                  break;
                }
              }
            }
            at = step_to;
            if (at >= 0) print_state(step_to >= 0 && inside[at] ? " out" : " ran", unpack(table.keys[at]));
          }
        }
      }
      if (cyclic && (CYCLE_CHECK || BOUND)) {
        printf("FAIL: a schedule of the clocks that restarts for ever\n");
        print_trace(table, loop, 40);
        // Follow successors that stay on the cycle until one repeats
        std::vector<uint32_t> walk{(uint32_t)loop};
        std::vector<uint8_t> seen_walk(total, 0);
        seen_walk[loop] = 1;
        for (int k = 0; k < 64; k++) {
          successors(unpack(table.keys[walk.back()]), false, next);
          int64_t step_to = -1;
          for (const Step &step : next) {
            int64_t j = table.find(pack(step.state));
            if (j >= 0 && inside[j] && outdeg[j]) {
              step_to = j;
              break;
            }
          }
          if (step_to < 0) break;
          print_state(" cycle", unpack(table.keys[step_to]));
          if (seen_walk[step_to]) break;
          seen_walk[step_to] = 1;
          walk.push_back(step_to);
        }
        return 1;
      }
    }
  }
  printf("PASS\n");
  return 0;
}

}  // namespace

int main(int argc, char **argv) {
  int samples_wanted = 64;
  unsigned seed = 1;
  for (int i = 1; i < argc; i++) {
    std::string a = argv[i];
    auto value = [&]() { return i + 1 < argc ? atoll(argv[++i]) : 0; };
    if (a == "--aw") AW = value();
    else if (a == "--ratio") RATIO = value();
    else if (a == "--resets") RESETS = value();
    else if (a == "--stops") STOPS = value();
    else if (a == "--powerup") POWERUP_START = true;
    else if (a == "--powerup-edges") POWERUP = value();
    else if (a == "--samples") samples_wanted = value();
    else if (a == "--seed") seed = value();
    else if (a == "--overflow-restart") OVERFLOW_RESTART = true;
    else if (a == "--max-states") MAX_STATES = value();
    else if (a == "--cycle-check") CYCLE_CHECK = true;
    else if (a == "--no-settle") SETTLE = false;
    else if (a == "--stale-check") STALE_CHECK = true;
    else if (a == "--show-longest") SHOW_LONGEST = true;
    else if (a == "--bound") BOUND = value();
    else if (a == "--no-partner-reset") PARTNER_RESET = false;
    else if (a == "--no-step-back") STEP_BACK = false;
    else if (a == "--two-wire-reset") ONE_WIRE = false;
    else if (a == "--early-pointer") LATE_POINTER = false;
    else if (a == "--keep-views") CLEAR_VIEWS = false;
    else if (a == "--views-at-0") VIEW_AT_3 = false;
    else {
      fprintf(stderr, "unknown option %s\n", a.c_str());
      return 2;
    }
  }
  if (AW < 1 || AW > 2 || RESETS > 3 || STOPS > 3 || POWERUP > 15 || RATIO > 3) {
    fprintf(stderr, "option out of range\n");
    return 2;
  }
  N = 1 << (AW + 1);
  D = 1 << AW;
  MASK = N - 1;
  WOB = AW + 4;
  ROB = AW + 3;
  printf("fifo_restart: AW %d, ratio %d, %d resets a pin, %d clock stops a side, %s start%s\n", AW, RATIO, RESETS, STOPS,
         POWERUP_START ? "power-up" : "running", OVERFLOW_RESTART ? ", overflow restart" : "");
  return run(samples_wanted, seed);
}
