// One-sided FIFO restart handshake of release 1.0, explicit-state check
//
// Kept as the record of the power-up clear rules that failed on it (design review, F6); the
// design now restarts both sides together (fifo_restart.cpp). The writer and reader follow
// release 1.0's fifo_wr_ctrl and fifo_rd_ctrl edge by edge, each with the reset
// synchronizer of its own pin and the one that watches the partner's pin. The clocks step in any
// order (--ratio 0), or with at most RATIO edges of one between two of the other. A bit that
// changed at the sender's latest edge may be sampled either way by the receiver's next edge, and
// a pin released since a side's last edge may be sampled either way by that side's first
// synchronizer flop. Each pin may fall RESETS times at any moment and rise at any moment after.
//
// Checked: no write into a slot that holds an unread word, no read of a slot that holds none,
// no writer moving before the reader resumes at zero, and from every reachable state with both
// pins released, a way back to both sides running. With --powerup the registers start at random
// values with both pins low, and every handshake register must hold one value once both sides
// have seen POWERUP edges of that reset.
//
// Without options the model is release 1.0's RTL. --clear-on-both and the options after it in
// main() model the power-up clear rules that were tried; --no-settle-filter and
// --no-resume-filter remove the two filters of the RTL to show that each is needed.

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <vector>

namespace {

int AW = 1;
int N, D, FLAG, MASK;
int RATIO = 2;
int RESETS = 2;
int POWERUP = 6;
bool POWERUP_START = false;
bool OVERFLOW_RESTART = false;
bool BOTH_RULE = false;
bool CONFIRM_FILTER = false;
bool READER_CLEARS = true;
bool WRITER_TO_STOP = false;
bool READER_TO_SEEN = false;
bool FAST_VIEW = false;
bool SETTLE_FILTER = true;
bool DETERMINISM = true;
bool RESUME_FILTER = true;
int HOLD = 0;
uint64_t MAX_STATES = 300000000ULL;

struct Sync {
  uint8_t q1, q2, s1, s2;
};

struct State {
  // writer
  uint8_t w_flag, w_cleared, w_ptr, w_resumed, w_confirmed, w_s1, w_s2, w_restart, w_held;
  Sync w_own, w_part;
  // reader
  uint8_t r_flag, r_answer, r_ptr, r_last, r_s1, r_s2, r_held;
  Sync r_own, r_part;
  // words, changed output bits, pins and budgets
  uint8_t valid, w_chg, r_chg;
  uint8_t w_pin, r_pin, w_fresh, r_fresh, w_budget, r_budget, pu_w, pu_r;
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
  int pb = AW + 1, ob = AW + 2;
  p.put(s.w_flag, 1); p.put(s.w_cleared, 1); p.put(s.w_ptr, pb); p.put(s.w_resumed, 1);
  p.put(s.w_confirmed, 1); p.put(s.w_held, 4); p.put(s.r_held, 4);
  p.put(s.w_s1, ob); p.put(s.w_s2, ob); p.put(s.w_restart, 1);
  put_sync(p, s.w_own); put_sync(p, s.w_part);
  p.put(s.r_flag, 1); p.put(s.r_answer, 1); p.put(s.r_ptr, pb); p.put(s.r_last, pb);
  p.put(s.r_s1, ob); p.put(s.r_s2, ob);
  put_sync(p, s.r_own); put_sync(p, s.r_part);
  p.put(s.valid, D); p.put(s.w_chg, ob); p.put(s.r_chg, ob);
  p.put(s.w_pin, 1); p.put(s.r_pin, 1); p.put(s.w_fresh, 2); p.put(s.r_fresh, 2);
  p.put(s.w_budget, 2); p.put(s.r_budget, 2); p.put(s.pu_w, 4); p.put(s.pu_r, 4);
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
  int pb = AW + 1, ob = AW + 2;
  s.w_flag = u.get(1); s.w_cleared = u.get(1); s.w_ptr = u.get(pb); s.w_resumed = u.get(1);
  s.w_confirmed = u.get(1); s.w_held = u.get(4); s.r_held = u.get(4);
  s.w_s1 = u.get(ob); s.w_s2 = u.get(ob); s.w_restart = u.get(1);
  s.w_own = get_sync(u); s.w_part = get_sync(u);
  s.r_flag = u.get(1); s.r_answer = u.get(1); s.r_ptr = u.get(pb); s.r_last = u.get(pb);
  s.r_s1 = u.get(ob); s.r_s2 = u.get(ob);
  s.r_own = get_sync(u); s.r_part = get_sync(u);
  s.valid = u.get(D); s.w_chg = u.get(ob); s.r_chg = u.get(ob);
  s.w_pin = u.get(1); s.r_pin = u.get(1); s.w_fresh = u.get(2); s.r_fresh = u.get(2);
  s.w_budget = u.get(2); s.r_budget = u.get(2); s.pu_w = u.get(4); s.pu_r = u.get(4);
  s.run = (int8_t)((int)u.get(4) - 4);
  return s;
}

int gray(int b) { return b ^ (b >> 1); }

int ungray(int g) {
  int b = 0;
  for (int i = AW; i >= 0; i--) b |= (((g >> i) ^ (b >> (i + 1))) & 1) << i;
  return b;
}

int w_out(const State &s) { return (s.w_flag << FLAG) | gray(s.w_ptr); }
int r_out(const State &s) { return (s.r_flag << FLAG) | gray(s.r_ptr); }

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

int samples(int sent, int changed, int out[64]) {
  int n = 0;
  for (int m = 0; m < (1 << (AW + 2)); m++) {
    if ((m & ~changed) != 0) continue;
    out[n++] = sent ^ m;
  }
  return n;
}

struct Step {
  State state;
  const char *error;
};

bool step_run(const State &s, int side, State &t) {
  if (!RATIO) return true;
  int run = side > 0 ? (s.run > 0 ? s.run + 1 : 1) : (s.run < 0 ? s.run - 1 : -1);
  if (run > RATIO || -run > RATIO) return false;
  t.run = run;
  return true;
}

void writer_edge(const State &s, std::vector<Step> &out) {
  int rf = (s.w_s2 >> FLAG) & 1;
  int rg = s.w_s2 & MASK;
  int rb = ungray(rg);
  int own_rst = s.w_own.s2;
  int rst = own_rst | s.w_restart;
  bool both = own_rst && (FAST_VIEW ? !s.w_part.q2 : s.w_part.s2);
  bool clear = BOTH_RULE && both && s.w_held >= HOLD;
  int flag = s.w_flag, cleared = s.w_cleared, ptr = s.w_ptr;

  bool answered = rg == gray((ptr + 1) % N);
  bool confirmed = rg == gray(1);
  bool resumed = rg == 0;
  bool running = !flag && !cleared && !rst && !rf;
  bool full = ((ptr - rb + N) % N) == D;

  for (int push = 0; push < 2; push++) {
    bool accept = push && running && !full;
    const char *error = nullptr;
    int valid = s.valid;
    if (accept) {
      if ((valid >> (ptr % D)) & 1) error = "overwrite";
      valid |= 1 << (ptr % D);
    }

    int n_flag = flag, n_cleared = cleared;
    if (clear) {
      n_flag = 1;
      n_cleared = !WRITER_TO_STOP;
    } else if (!flag && !cleared) {
      if (rst || rf) n_flag = 1;
    } else if (flag && !cleared) {
      if (!rst && answered) n_cleared = 1;
    } else if (flag && cleared) {
      if (!rst && confirmed && (s.w_confirmed || !CONFIRM_FILTER)) n_flag = 0;
    } else if (resumed) {
      if (s.w_resumed || !RESUME_FILTER) {
        n_flag = rst || rf;
        n_cleared = 0;
      }
    } else if (rf && !confirmed) {
      n_flag = 1;
      n_cleared = 0;
    }

    bool clear_pointer = clear || cleared || (flag && !rst && answered);
    int n_ptr = clear_pointer ? 0 : accept ? (ptr + 1) % N : ptr;

    State base = s;
    base.w_flag = n_flag;
    base.w_cleared = n_cleared;
    base.w_ptr = n_ptr;
    base.w_resumed = resumed;
    base.w_confirmed = CONFIRM_FILTER && confirmed;
    base.w_held = BOTH_RULE && both ? (s.w_held < HOLD ? s.w_held + 1 : HOLD) : 0;
    base.w_restart = OVERFLOW_RESTART && running && full;
    base.valid = valid;
    base.w_chg = w_out(base) ^ w_out(s);
    base.r_chg = 0;
    base.w_fresh = 0;
    if (s.w_pin && s.r_pin && s.pu_w < POWERUP) base.pu_w = s.pu_w + 1;
    if (!step_run(s, 1, base)) return;

    Sync own[2], part[2];
    int n_own = sync_edges(s.w_own, s.w_pin, s.w_fresh & 1, own);
    int n_part = sync_edges(s.w_part, s.r_pin, s.w_fresh & 2, part);
    int sampled[64];
    int n_sampled = samples(r_out(s), s.r_chg, sampled);
    for (int i = 0; i < n_own; i++)
      for (int j = 0; j < n_part; j++)
        for (int k = 0; k < n_sampled; k++) {
          State t = base;
          t.w_own = own[i];
          t.w_part = part[j];
          t.w_s1 = sampled[k];
          t.w_s2 = s.w_s1;
          out.push_back({t, error});
        }
  }
}

void reader_edge(const State &s, std::vector<Step> &out) {
  int wf = (s.r_s2 >> FLAG) & 1;
  int wg = s.r_s2 & MASK;
  int wb = ungray(wg);
  int rst = s.r_own.s2;
  bool both = rst && (FAST_VIEW ? !s.r_part.q2 : s.r_part.s2);
  bool clear = BOTH_RULE && READER_CLEARS && both && s.r_held >= HOLD;
  int flag = s.r_flag, answer = s.r_answer, ptr = s.r_ptr;

  bool settled = wg == s.r_last || !SETTLE_FILTER;
  bool release = answer && !rst && !wf;
  bool step_back = flag && !answer && !wf && wg == 0 && gray(ptr) == 1;
  bool running = !flag && !answer && !rst && !wf;
  bool empty = !running || wg == gray(ptr);

  for (int pop = 0; pop < 2; pop++) {
    bool accept = pop && !empty;
    const char *error = nullptr;
    int valid = s.valid;
    if (accept) {
      if (!((valid >> (ptr % D)) & 1)) error = "read of a slot with no unread word";
      valid &= ~(1 << (ptr % D));
    }

    int flag_next = rst || wf || (flag && !release);
    int n_answer = flag_next && (answer || wf) && !release;
    int n_flag = flag_next;
    int n_ptr;
    if (release) {
      // Words left from before the restart are dropped
      if (s.w_ptr != 0) error = "writer moved before the reader resumed";
      valid = 0;
      n_ptr = 0;
    } else if (answer && settled) {
      n_ptr = (wb + 1) % N;
    } else if (step_back) {
      n_ptr = 0;
    } else if (accept) {
      n_ptr = (ptr + 1) % N;
    } else {
      n_ptr = ptr;
    }
    if (clear && READER_TO_SEEN) {
      n_flag = 1;
      n_answer = 1;
    } else if (clear) {
      n_flag = 1;
      n_answer = 0;
      n_ptr = 0;
    }

    State base = s;
    base.r_flag = n_flag;
    base.r_answer = n_answer;
    base.r_ptr = n_ptr;
    base.r_last = wg;
    base.r_held = BOTH_RULE && both ? (s.r_held < HOLD ? s.r_held + 1 : HOLD) : 0;
    base.valid = valid;
    base.r_chg = r_out(base) ^ r_out(s);
    base.w_chg = 0;
    base.r_fresh = 0;
    if (s.w_pin && s.r_pin && s.pu_r < POWERUP) base.pu_r = s.pu_r + 1;
    if (!step_run(s, -1, base)) return;

    Sync own[2], part[2];
    int n_own = sync_edges(s.r_own, s.r_pin, s.r_fresh & 1, own);
    int n_part = sync_edges(s.r_part, s.w_pin, s.r_fresh & 2, part);
    int sampled[64];
    int n_sampled = samples(w_out(s), s.w_chg, sampled);
    for (int i = 0; i < n_own; i++)
      for (int j = 0; j < n_part; j++)
        for (int k = 0; k < n_sampled; k++) {
          State t = base;
          t.r_own = own[i];
          t.r_part = part[j];
          t.r_s1 = sampled[k];
          t.r_s2 = s.r_s1;
          out.push_back({t, error});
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
  printf("%s W flag=%d cleared=%d ptr=%d resumed=%d confirmed=%d sync=%d,%d rst=%d part=%d restart=%d | "
         "R flag=%d answer=%d ptr=%d last=%d sync=%d,%d rst=%d part=%d | valid=%x pins=%d%d run=%d\n",
         label, s.w_flag, s.w_cleared, s.w_ptr, s.w_resumed, s.w_confirmed, s.w_s1, s.w_s2, s.w_own.s2, s.w_part.s2,
         s.w_restart, s.r_flag, s.r_answer, s.r_ptr, s.r_last, s.r_s1, s.r_s2, s.r_own.s2,
         s.r_part.s2, s.valid, s.w_pin, s.r_pin, s.run);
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

// Every handshake register, without the words, pins and counters
std::vector<int> handshake(const State &s) {
  return {s.w_flag, s.w_cleared, s.w_ptr, s.w_resumed, s.w_confirmed, s.w_s1, s.w_s2, s.w_restart,
          s.w_own.q1, s.w_own.q2, s.w_own.s1, s.w_own.s2, s.w_part.q1, s.w_part.q2, s.w_part.s1, s.w_part.s2,
          s.r_flag, s.r_answer, s.r_ptr, s.r_last, s.r_s1, s.r_s2,
          s.r_own.q1, s.r_own.q2, s.r_own.s1, s.r_own.s2, s.r_part.q1, s.r_part.q2, s.r_part.s1, s.r_part.s2};
}

std::vector<State> start_states(int samples_wanted, unsigned seed) {
  std::vector<State> starts;
  if (!POWERUP_START) {
    for (int p = 0; p < N; p++) {
      State s{};
      Sync idle{1, 1, 0, 0};
      s.w_ptr = s.r_ptr = p;
      s.w_resumed = p == 0;
      s.w_confirmed = CONFIRM_FILTER && p == 1;
      s.w_s1 = s.w_s2 = s.r_s1 = s.r_s2 = gray(p);
      s.r_last = gray(p);
      s.w_own = s.w_part = s.r_own = s.r_part = idle;
      s.w_budget = s.r_budget = RESETS;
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
    s.w_flag = bits(1); s.w_cleared = bits(1); s.w_ptr = bits(AW + 1); s.w_resumed = bits(1);
    s.w_confirmed = CONFIRM_FILTER ? bits(1) : 0;
    s.w_s1 = bits(AW + 2); s.w_s2 = bits(AW + 2); s.w_restart = OVERFLOW_RESTART ? bits(1) : 0;
    s.w_own = sync(); s.w_part = sync();
    s.r_flag = bits(1); s.r_answer = bits(1); s.r_ptr = bits(AW + 1); s.r_last = bits(AW + 1);
    s.r_s1 = bits(AW + 2); s.r_s2 = bits(AW + 2);
    s.r_own = sync(); s.r_part = sync();
    s.valid = 0;
    s.w_chg = s.r_chg = (1 << (AW + 2)) - 1;
    s.w_pin = s.r_pin = 1;
    s.w_budget = s.r_budget = RESETS;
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
    if (POWERUP_START && DETERMINISM && powered(s) && s.w_pin && s.r_pin) {
      std::vector<int> regs = handshake(s);
      bool known = false;
      for (auto &r : at_powerup) known = known || r == regs;
      if (!known) {
        at_powerup.push_back(regs);
        if (at_powerup.size() > 1) {
          printf("FAIL: handshake registers differ at the end of the power-up reset\n");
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
  if (POWERUP_START && DETERMINISM) printf("handshake registers at the end of the power-up reset: %zu value\n", at_powerup.size());

  // Liveness: every state with both pins released reaches both sides running without resets.
  // States with both pins released are closed under the edges, so the reverse graph is built
  // over them alone.
  uint64_t total = table.keys.size();
  std::vector<uint8_t> quiet(total, 0), live(total, 0);
  std::vector<uint32_t> count(total + 1, 0);
  uint64_t quiet_states = 0;
  for (uint64_t i = 0; i < total; i++) {
    State s = unpack(table.keys[i]);
    quiet[i] = !s.w_pin && !s.r_pin;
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
        bool good = !s.w_flag && !s.w_cleared && !s.r_flag && !s.r_answer && !s.w_own.s2 &&
                    !s.r_own.s2 && !s.w_restart && !((s.w_s2 >> FLAG) & 1) && !((s.r_s2 >> FLAG) & 1);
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
    else if (a == "--powerup") POWERUP_START = true;
    else if (a == "--powerup-edges") POWERUP = value();
    else if (a == "--samples") samples_wanted = value();
    else if (a == "--seed") seed = value();
    else if (a == "--overflow-restart") OVERFLOW_RESTART = true;
    else if (a == "--clear-on-both") BOTH_RULE = true;
    else if (a == "--confirm-filter") CONFIRM_FILTER = true;
    else if (a == "--hold") HOLD = value();
    else if (a == "--writer-only") READER_CLEARS = false;
    else if (a == "--writer-stop") WRITER_TO_STOP = true;
    else if (a == "--reader-seen") READER_TO_SEEN = true;
    else if (a == "--fast-view") FAST_VIEW = true;
    else if (a == "--no-settle-filter") SETTLE_FILTER = false;
    else if (a == "--any-powerup-state") DETERMINISM = false;
    else if (a == "--no-resume-filter") RESUME_FILTER = false;
    else if (a == "--max-states") MAX_STATES = value();
    else {
      fprintf(stderr, "unknown option %s\n", a.c_str());
      return 2;
    }
  }
  if (AW < 1 || AW > 3 || RESETS > 3 || POWERUP > 15 || RATIO > 3 || HOLD > 15) {
    fprintf(stderr, "option out of range\n");
    return 2;
  }
  N = 1 << (AW + 1);
  D = 1 << AW;
  FLAG = AW + 1;
  MASK = N - 1;
  printf("fifo_restart: AW %d, ratio %d, %d resets a pin, hold %d, %s start%s%s\n", AW, RATIO, RESETS, HOLD,
         POWERUP_START ? "power-up" : "running", OVERFLOW_RESTART ? ", overflow restart" : "",
         BOTH_RULE ? ", clear on both resets" : "");
  return run(samples_wanted, seed);
}
