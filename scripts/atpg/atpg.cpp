// Stuck-at pattern generator for a full-scan capture model.
#include <algorithm>
#include <array>
#include <atomic>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <functional>
#include <map>
#include <set>
#include <sstream>
#include <string>
#include <thread>
#include <unordered_map>
#include <vector>

using namespace std;
typedef uint64_t u64;

static void die(const string &message) {
  fprintf(stderr, "atpg: %s\n", message.c_str());
  exit(2);
}

static double now() {
  return chrono::duration<double>(chrono::steady_clock::now().time_since_epoch()).count();
}

static int threads_wanted = 1;

static void parallel_for(int count, const function<void(int, int)> &body) {
  atomic<int> next(0);
  vector<thread> pool;
  for (int t = 0; t < threads_wanted; t++)
    pool.emplace_back([&, t]() {
      while (true) {
        int i = next.fetch_add(1);
        if (i >= count) break;
        body(i, t);
      }
    });
  for (auto &worker : pool) worker.join();
}

// RANDOM
struct Random {
  u64 state;
  explicit Random(u64 seed) : state(seed) {}
  u64 next() {
    u64 z = (state += 0x9e3779b97f4a7c15ULL);
    z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ULL;
    z = (z ^ (z >> 27)) * 0x94d049bb133111ebULL;
    return z ^ (z >> 31);
  }
};

// VALUES
// Two words per net: value bits and unknown bits, for 64 patterns or 64
// machines side by side. A value bit is 0 where the unknown bit is set.
struct W {
  u64 v, x;
};
static inline W wconst(int value) { return W{value ? ~0ULL : 0ULL, 0ULL}; }
static const W WX = {0, ~0ULL};
static inline bool wsame(const W &a, const W &b) { return a.v == b.v && a.x == b.x; }
static inline u64 wdiff(const W &a, const W &b) { return ~a.x & ~b.x & (a.v ^ b.v); }

// FUNCTIONS
enum Op : uint8_t { PUSH, C0, C1, NOT, AND, OR, XOR, TRI };
struct Function {
  int inputs = 0;
  vector<uint8_t> ops, args;
  vector<uint8_t> table;
  bool exact = false;
  vector<pair<unsigned, unsigned>> primes[2];  // (care, value) cubes of the output's 0 and 1
};

static inline W evaluate_ops(const Function &function, const W *in);

// The sum of all prime implicants gives a known output wherever the known
// inputs decide it, which a plain expression does not (a&b | !a&b with a
// unknown).
static inline W evaluate(const Function &function, const W *in) {
  if (!function.exact) return evaluate_ops(function, in);
  u64 unknown = 0;
  for (int i = 0; i < function.inputs; i++) unknown |= in[i].x;
  if (!unknown) return evaluate_ops(function, in);
  u64 decided[2] = {0, 0};
  for (int value = 0; value < 2; value++)
    for (auto &cube : function.primes[value]) {
      u64 m = ~0ULL;
      for (unsigned care = cube.first; care; care &= care - 1) {
        int i = __builtin_ctz(care);
        m &= (cube.second >> i & 1) ? (in[i].v & ~in[i].x) : (~in[i].v & ~in[i].x);
        if (!m) break;
      }
      decided[value] |= m;
    }
  return W{decided[1], ~(decided[0] | decided[1])};
}

static inline W evaluate_ops(const Function &function, const W *in) {
  W stack[32];
  int top = 0;
  size_t count = function.ops.size();
  for (size_t i = 0; i < count; i++) {
    switch (function.ops[i]) {
      case PUSH: stack[top++] = in[function.args[i]]; break;
      case C0: stack[top++] = wconst(0); break;
      case C1: stack[top++] = wconst(1); break;
      case NOT: {
        W &a = stack[top - 1];
        a.v = ~a.v & ~a.x;
        break;
      }
      case AND: {
        W b = stack[--top];
        W &a = stack[top - 1];
        u64 zero = (~a.x & ~a.v) | (~b.x & ~b.v);
        u64 x = (a.x | b.x) & ~zero;
        a.v = a.v & b.v & ~x & ~zero;
        a.x = x;
        break;
      }
      case OR: {
        W b = stack[--top];
        W &a = stack[top - 1];
        u64 one = (~a.x & a.v) | (~b.x & b.v);
        a.x = (a.x | b.x) & ~one;
        a.v = one;
        break;
      }
      case XOR: {
        W b = stack[--top];
        W &a = stack[top - 1];
        a.x = a.x | b.x;
        a.v = (a.v ^ b.v) & ~a.x;
        break;
      }
      case TRI: {
        W enable = stack[--top];
        W &a = stack[top - 1];
        u64 on = enable.v & ~enable.x;
        a.x = a.x | ~on;
        a.v = a.v & ~a.x;
        break;
      }
    }
  }
  return stack[0];
}

// MODEL
enum Source { S_NONE, S_FREE, S_CLOCK, S_HOLD0, S_CONST0, S_CONST1, S_RESET, S_SCAN_ENABLE, S_UNKNOWN,
              S_CAPTURE_RISE, S_CAPTURE_FALL, S_SCAN_Q, S_OTHER_Q, S_OUTPUT };
enum GateKind { G_COMB, G_TRI, G_LATCH, G_GCLK, G_CAPTURE, G_LOAD };
struct Gate {
  int kind, function, out, level = 0;
  vector<int> in;
  vector<string> labels;
};
struct Flop {
  string name, q_pin;
  int q, capture, edge, chain, position, reset_value, gate = -1;
  vector<string> roles;
};
struct Chain {
  int index, length, scan_in, scan_out, parity;
  string in_name, out_name;
  vector<int> flops;
  vector<int> out_path;
};

static vector<string> net_names;
static vector<Function> functions;
static vector<Gate> gates;
static vector<int> driver;
static vector<vector<pair<int, int>>> fanout;
static vector<int> source_kind;
static vector<string> source_name;
static vector<int> output_nets;
static vector<string> output_names;
static vector<int> free_nets;
static vector<string> free_names;
static vector<char> observe_only;
static vector<Flop> flops;
static vector<int> flop_of_q, flop_of_capture;
static vector<Chain> chains;
static map<int, vector<int>> scan_paths;
static vector<int> order;
static int level_count = 0;
static int net_test_mode = -1, net_trst = -1, net_reset = -1, net_scan_enable = -1;
static int net_capture_rise = -1, net_capture_fall = -1;
static vector<array<string, 5>> clock_faults;
static map<int, vector<string>> latch_roles;
static vector<int> scan_flops;   // flop indices in chains
static map<int, int> load_parity;  // scanned flop -> inversions from its scan-in port

static void parse_function(Function &function, int inputs, const vector<string> &code) {
  function.inputs = inputs;
  for (auto &token : code) {
    if (token[0] == 'v') {
      function.ops.push_back(PUSH);
      function.args.push_back((uint8_t)atoi(token.c_str() + 1));
    } else {
      Op op;
      if (token == "c0") op = C0;
      else if (token == "c1") op = C1;
      else if (token == "!") op = NOT;
      else if (token == "&") op = AND;
      else if (token == "|") op = OR;
      else if (token == "^") op = XOR;
      else if (token == "t") op = TRI;
      else die("function token " + token);
      function.ops.push_back(op);
      function.args.push_back(0);
    }
  }
  if (inputs > 12) die("function with more than 12 inputs");
  function.table.assign(1u << inputs, 0);
  W in[16];
  for (unsigned row = 0; row < (1u << inputs); row++) {
    for (int i = 0; i < inputs; i++) in[i] = wconst((row >> i) & 1);
    W out = evaluate(function, in);
    function.table[row] = out.x ? 2 : (out.v & 1);
  }
  bool tri = false;
  for (auto op : function.ops)
    if (op == TRI) tri = true;
  if (tri || inputs > 10) return;
  // prime implicants by enumerating every cube
  unsigned rows = 1u << inputs;
  for (int value = 0; value < 2; value++) {
    vector<pair<unsigned, unsigned>> implicants;
    unsigned cubes = 1;
    for (int i = 0; i < inputs; i++) cubes *= 3;
    for (unsigned code = 0; code < cubes; code++) {
      unsigned care = 0, bits = 0, c = code;
      for (int i = 0; i < inputs; i++, c /= 3) {
        if (c % 3 == 2) continue;
        care |= 1u << i;
        if (c % 3 == 1) bits |= 1u << i;
      }
      bool implicant = true;
      for (unsigned row = 0; row < rows && implicant; row++)
        if ((row & care) == bits && function.table[row] != value) implicant = false;
      if (implicant) implicants.push_back({care, bits});
    }
    for (auto &cube : implicants) {
      bool prime = true;
      for (unsigned care = cube.first; care && prime; care &= care - 1) {
        unsigned drop = care & -care;
        pair<unsigned, unsigned> wider = {cube.first & ~drop, cube.second & ~drop};
        for (auto &other : implicants)
          if (other == wider) prime = false;
      }
      if (prime) function.primes[value].push_back(cube);
    }
  }
  function.exact = true;
}

static int source_code(const string &kind, const string &name) {
  if (kind == "free") return S_FREE;
  if (kind == "clock") return S_CLOCK;
  if (kind == "hold0") return S_HOLD0;
  if (kind == "const0") return S_CONST0;
  if (kind == "const1") return S_CONST1;
  if (kind == "reset") return S_RESET;
  if (kind == "scan_enable") return S_SCAN_ENABLE;
  if (kind == "unknown") return S_UNKNOWN;
  if (kind == "output") return S_OUTPUT;
  if (kind == "capture_enable") return name.find("rise") != string::npos ? S_CAPTURE_RISE : S_CAPTURE_FALL;
  die("source kind " + kind);
  return 0;
}

static string tilde(string text) {
  for (auto &c : text)
    if (c == '~') c = ' ';
  return text;
}

static void load_model(const string &path) {
  ifstream file(path);
  if (!file) die("can't read " + path);
  string line;
  int line_number = 0;
  while (getline(file, line)) {
    line_number++;
    istringstream words(line);
    string head;
    words >> head;
    if (head == "model") continue;
    if (head == "net") {
      int index;
      string name;
      words >> index >> name;
      if (index != (int)net_names.size()) die("net numbering");
      net_names.push_back(tilde(name));
    } else if (head == "function") {
      int index, inputs;
      words >> index >> inputs;
      vector<string> code;
      string token;
      while (words >> token) code.push_back(token);
      functions.emplace_back();
      parse_function(functions.back(), inputs, code);
    } else if (head == "source") {
      int net;
      string kind, name;
      words >> net >> kind >> name;
      if (source_kind.empty()) {
        source_kind.assign(net_names.size(), S_NONE);
        source_name.assign(net_names.size(), "");
        observe_only.assign(net_names.size(), 0);
      }
      name = tilde(name);
      int code = source_code(kind, name);
      if (code == S_OUTPUT) {
        output_nets.push_back(net);
        output_names.push_back(name);
        continue;
      }
      source_kind[net] = code;
      source_name[net] = name;
      if (code == S_FREE) {
        free_nets.push_back(net);
        free_names.push_back(name);
      }
      if (name == "test_mode") net_test_mode = net;
      if (name == "trst_n") net_trst = net;
      if (code == S_RESET) net_reset = net;
      if (code == S_SCAN_ENABLE) net_scan_enable = net;
      if (code == S_CAPTURE_RISE) net_capture_rise = net;
      if (code == S_CAPTURE_FALL) net_capture_fall = net;
    } else if (head == "observe") {
      int net;
      words >> net;
      observe_only[net] = 1;
    } else if (head == "gate") {
      string kind;
      Gate gate;
      int count;
      words >> kind >> gate.function >> gate.out >> count;
      static const map<string, int> kinds = {{"comb", G_COMB}, {"tri", G_TRI}, {"latch", G_LATCH},
                                             {"gclk", G_GCLK}, {"capture", G_CAPTURE}, {"load", G_LOAD}};
      if (!kinds.count(kind)) die("gate kind " + kind);
      gate.kind = kinds.at(kind);
      gate.in.resize(count);
      for (auto &net : gate.in) words >> net;
      for (int i = 0; i <= count; i++) {
        string label;
        words >> label;
        for (auto &c : label)
          if (c == '/') c = ' ';
        gate.labels.push_back(label);
      }
      if (!words) die("gate line " + to_string(line_number));
      if (functions[gate.function].inputs != count) die("gate inputs against function, line " + to_string(line_number));
      gates.push_back(gate);
    } else if (head == "flop") {
      Flop flop;
      string edge;
      words >> flop.name >> flop.q >> flop.capture >> edge >> flop.chain >> flop.position >> flop.reset_value;
      flop.edge = edge == "rise" ? 1 : edge == "fall" ? 2 : 0;
      flops.push_back(flop);
    } else if (head == "roles") {
      int index;
      words >> index >> flops[index].q_pin;
      string role;
      while (words >> role) flops[index].roles.push_back(role);
    } else if (head == "latchroles") {
      int gate;
      words >> gate;
      string role;
      while (words >> role) latch_roles[gate].push_back(role);
    } else if (head == "spath") {
      int flop, chain, position, parity, inversions, net;
      words >> flop >> chain >> position >> parity >> inversions;
      load_parity[flop] = parity;
      while (words >> net) scan_paths[flop].push_back(net);
    } else if (head == "chain") {
      Chain chain;
      words >> chain.index >> chain.length >> chain.scan_in >> chain.scan_out >> chain.in_name >> chain.out_name >>
          chain.parity;
      chains.push_back(chain);
    } else if (head == "opath") {
      int index, net;
      words >> index;
      while (words >> net) chains[index].out_path.push_back(net);
    } else if (head == "clockfault") {
      array<string, 5> fault;
      for (auto &word : fault) words >> word;
      clock_faults.push_back(fault);
    } else if (!head.empty()) {
      die("model line " + to_string(line_number) + ": " + head);
    }
  }
  int nets = net_names.size();
  driver.assign(nets, -1);
  fanout.assign(nets, {});
  flop_of_q.assign(nets, -1);
  flop_of_capture.assign(nets, -1);
  for (int g = 0; g < (int)gates.size(); g++) {
    if (driver[gates[g].out] >= 0 || source_kind[gates[g].out] != S_NONE)
      die("net " + net_names[gates[g].out] + " has two drivers");
    driver[gates[g].out] = g;
    for (int i = 0; i < (int)gates[g].in.size(); i++) fanout[gates[g].in[i]].push_back({g, i});
  }
  for (int f = 0; f < (int)flops.size(); f++) {
    Flop &flop = flops[f];
    if (source_kind[flop.q] != S_NONE || driver[flop.q] >= 0) die("flop output " + net_names[flop.q] + " driven");
    source_kind[flop.q] = flop.chain >= 0 ? S_SCAN_Q : S_OTHER_Q;
    source_name[flop.q] = flop.name;
    flop_of_q[flop.q] = f;
    flop_of_capture[flop.capture] = f;
    flop.gate = driver[flop.capture];
    if (flop.gate < 0) die("flop without capture gate");
  }
  for (auto &chain : chains) chain.flops.assign(chain.length, -1);
  for (int f = 0; f < (int)flops.size(); f++)
    if (flops[f].chain >= 0) {
      chains[flops[f].chain].flops[flops[f].position] = f;
      scan_flops.push_back(f);
    }
  for (auto &chain : chains)
    for (int f : chain.flops)
      if (f < 0) die("chain with a gap");
  for (int n = 0; n < nets; n++)
    if (driver[n] < 0 && source_kind[n] == S_NONE && !fanout[n].empty())
      die("net " + net_names[n] + " has loads and no driver");
  if (net_test_mode < 0 || net_trst < 0 || net_reset < 0 || net_scan_enable < 0 || net_capture_rise < 0)
    die("model lacks a test port");
}

// LEVELS
static void levelize() {
  int nets = net_names.size();
  vector<int> net_level(nets, 0), pending(gates.size());
  vector<int> ready;
  for (int g = 0; g < (int)gates.size(); g++) {
    int count = 0;
    for (int net : gates[g].in)
      if (driver[net] >= 0) count++;
    pending[g] = count;
    if (!count) ready.push_back(g);
  }
  order.clear();
  while (!ready.empty()) {
    int g = ready.back();
    ready.pop_back();
    int level = 0;
    for (int net : gates[g].in) level = max(level, net_level[net]);
    gates[g].level = level + 1;
    net_level[gates[g].out] = level + 1;
    level_count = max(level_count, level + 2);
    order.push_back(g);
    for (auto &load : fanout[gates[g].out])
      if (--pending[load.first] == 0) ready.push_back(load.first);
  }
  if (order.size() != gates.size()) die("combinational loop in the capture model");
  stable_sort(order.begin(), order.end(), [](int a, int b) { return gates[a].level < gates[b].level; });
}

// FAULTS
enum Class { C_NONE, C_SCAN, C_CHAIN, C_TIED, C_UNUSED, C_REDUNDANT, C_UNDETECTED };
static const char *class_names[] = {"none", "scan", "chain", "tied", "unused", "redundant", "undetected"};
// K_PROGRAM marks a fault of class scan that the program from its start
// detects (see THE PROGRAM FROM ITS START); the other causes are those of
// the faults not detected.
enum Cause { K_NONE, K_TAP, K_TEST_MUX, K_SRAM_INPUT, K_SRAM_OUTPUT, K_ABORTED, K_OTHER, K_UNKNOWN, K_PROGRAM };
static const char *cause_names[] = {"-", "tap_reset", "test_mux", "sram_input", "sram_output", "aborted", "other",
                                    "unknown_unload", "program"};

struct Fault {
  int type;   // 0 net stuck (an output pin), 1 gate input pin, 2 clock path pin
  int net, gate, input, value;
  string instance, pin;
  int representative;
  int fault_class = C_NONE, cause = K_NONE, pattern = -1;
};
static vector<Fault> faults;
static vector<int> representatives;

static int find_root(vector<int> &parent, int a) {
  while (parent[a] != a) a = parent[a] = parent[parent[a]];
  return a;
}

static void build_faults() {
  map<pair<int, int>, int> net_fault;        // (net, value) -> output pin fault
  map<array<int, 3>, int> input_fault;       // (gate, input, value)
  auto split = [](const string &label, string &instance, string &pin) {
    size_t space = label.rfind(' ');
    instance = label.substr(0, space);
    pin = label.substr(space + 1);
  };
  for (int g = 0; g < (int)gates.size(); g++) {
    Gate &gate = gates[g];
    for (int i = 0; i <= (int)gate.in.size(); i++) {
      const string &label = gate.labels[i];
      if (label == "-") continue;
      for (int value = 0; value < 2; value++) {
        Fault fault;
        split(label, fault.instance, fault.pin);
        fault.value = value;
        if (i == (int)gate.in.size()) {
          fault.type = 0;
          fault.net = gate.out;
          fault.gate = -1;
          fault.input = -1;
          net_fault[{gate.out, value}] = faults.size();
        } else {
          fault.type = 1;
          fault.net = gate.in[i];
          fault.gate = g;
          fault.input = i;
          input_fault[{g, i, value}] = faults.size();
        }
        faults.push_back(fault);
      }
    }
  }
  for (auto &flop : flops)
    for (int value = 0; value < 2; value++) {
      Fault fault;
      fault.type = 0;
      fault.net = flop.q;
      fault.gate = fault.input = -1;
      fault.value = value;
      fault.instance = flop.name;
      fault.pin = flop.q_pin;
      net_fault[{flop.q, value}] = faults.size();
      faults.push_back(fault);
    }
  for (auto &entry : clock_faults) {
    Fault fault;
    fault.type = 2;
    fault.net = fault.gate = fault.input = -1;
    fault.instance = entry[0];
    fault.pin = entry[1];
    fault.value = atoi(entry[2].c_str());
    for (int c = 0; c < 7; c++)
      if (entry[3] == class_names[c]) fault.fault_class = c;
    for (int c = 0; c < 8; c++)
      if (entry[4] == cause_names[c]) fault.cause = c;
    if (fault.fault_class == C_NONE) die("clock fault class " + entry[3]);
    faults.push_back(fault);
  }

  // EQUIVALENCE
  // An input stuck at a value that fixes the cell's output is the output's
  // fault, and the stem of a net with one load is that load's pin fault.
  vector<int> parent(faults.size());
  for (int i = 0; i < (int)faults.size(); i++) parent[i] = i;
  auto join = [&](int a, int b) {
    a = find_root(parent, a);
    b = find_root(parent, b);
    if (a != b) parent[max(a, b)] = min(a, b);
  };
  for (auto &entry : input_fault) {
    int g = entry.first[0], i = entry.first[1], value = entry.first[2];
    Gate &gate = gates[g];
    if (gate.kind != G_COMB) continue;
    auto out = net_fault.find({gate.out, 0});
    if (out == net_fault.end()) continue;
    const Function &function = functions[gate.function];
    int fixed = -1;
    bool constant = true;
    for (unsigned row = 0; row < function.table.size(); row++) {
      if (((row >> i) & 1) != (unsigned)value) continue;
      int result = function.table[row];
      if (result == 2 || (fixed >= 0 && result != fixed)) {
        constant = false;
        break;
      }
      fixed = result;
    }
    if (constant && fixed >= 0) join(entry.second, net_fault[{gate.out, fixed}]);
  }
  for (auto &entry : net_fault) {
    int net = entry.first.first, value = entry.first.second;
    if (fanout[net].size() != 1) continue;
    bool output = find(output_nets.begin(), output_nets.end(), net) != output_nets.end();
    if (output || observe_only[net]) continue;
    auto load = input_fault.find({fanout[net][0].first, fanout[net][0].second, value});
    if (load != input_fault.end()) join(entry.second, load->second);
  }
  for (int i = 0; i < (int)faults.size(); i++) {
    faults[i].representative = find_root(parent, i);
    if (faults[i].representative == i) representatives.push_back(i);
  }
}

// FRAME
// One evaluation of the capture model. Sources are set by the caller. The
// gates are copied into flat arrays in level order for speed.
static vector<const Function *> flat_function;
static vector<int> flat_out, flat_begin, flat_inputs, flat_gate;
static void flatten() {
  for (int g : order) {
    flat_function.push_back(&functions[gates[g].function]);
    flat_out.push_back(gates[g].out);
    flat_begin.push_back(flat_inputs.size());
    flat_gate.push_back(g);
    for (int net : gates[g].in) flat_inputs.push_back(net);
  }
  flat_begin.push_back(flat_inputs.size());
}

static void evaluate_frame(vector<W> &value) {
  W in[16];
  W *v = value.data();
  const int *inputs = flat_inputs.data();
  size_t count = flat_out.size();
  for (size_t k = 0; k < count; k++) {
    int begin = flat_begin[k], end = flat_begin[k + 1];
    for (int i = begin; i < end; i++) in[i - begin] = v[inputs[i]];
    v[flat_out[k]] = evaluate(*flat_function[k], in);
  }
}

// Test constants of the capture frame for every non-pattern source.
static vector<W> other_q_value;
static W capture_source(int net, u64 reset_mode) {
  switch (source_kind[net]) {
    case S_CLOCK:
    case S_HOLD0:
    case S_CONST0:
    case S_SCAN_ENABLE: return wconst(0);
    case S_CONST1: return wconst(1);
    case S_RESET: return W{~reset_mode, 0};
    case S_CAPTURE_RISE:
    case S_CAPTURE_FALL: return W{~reset_mode, 0};
    case S_UNKNOWN: return WX;
    case S_OTHER_Q: return other_q_value[flop_of_q[net]];
    default: return WX;
  }
}

static void structural_classes() {
  int nets = net_names.size();
  // Tied: constant by the tie cells alone, every port and state unknown.
  vector<W> value(nets, WX);
  for (int n = 0; n < nets; n++) {
    if (net_names[n] == "1'b0") value[n] = wconst(0);
    if (net_names[n] == "1'b1") value[n] = wconst(1);
  }
  evaluate_frame(value);
  // Unused: no path to a scanned flop's input, an output or a macro's
  // input. A flop outside the chains passes on what reaches it only if its
  // own output reaches one of those.
  vector<char> reach(nets, 0);
  vector<int> stack;
  for (int f : scan_flops) reach[flops[f].capture] = 1, stack.push_back(flops[f].capture);
  for (int net : output_nets) reach[net] = 1, stack.push_back(net);
  for (int n = 0; n < nets; n++)
    if (observe_only[n] && !reach[n]) reach[n] = 1, stack.push_back(n);
  vector<char> gate_reach(gates.size(), 0);
  while (!stack.empty()) {
    int net = stack.back();
    stack.pop_back();
    int owner = flop_of_q[net];
    if (owner >= 0 && flops[owner].chain < 0 && !reach[flops[owner].capture]) {
      reach[flops[owner].capture] = 1;
      stack.push_back(flops[owner].capture);
    }
    int g = driver[net];
    if (g < 0 || gate_reach[g]) continue;
    gate_reach[g] = 1;
    for (int input : gates[g].in)
      if (!reach[input]) reach[input] = 1, stack.push_back(input);
  }
  for (int r : representatives) {
    Fault &fault = faults[r];
    if (fault.type == 2) continue;
    W site = value[fault.net];
    if (!site.x && (int)(site.v & 1) == fault.value) {
      fault.fault_class = C_TIED;
      continue;
    }
    bool used = fault.type == 0 ? reach[fault.net] : gate_reach[fault.gate];
    if (!used) fault.fault_class = C_UNUSED;
  }
}

// The flops outside the chains keep the value that their reset holds in
// the test setup, or are unknown.
static void other_flops() {
  other_q_value.assign(flops.size(), WX);
  vector<W> value(net_names.size(), WX);
  for (int n = 0; n < (int)net_names.size(); n++)
    if (source_kind[n] != S_NONE && source_kind[n] != S_FREE && source_kind[n] != S_SCAN_Q &&
        source_kind[n] != S_OTHER_Q)
      value[n] = capture_source(n, 0);
  for (int pass = 0; pass < 2; pass++) {
    for (int f = 0; f < (int)flops.size(); f++)
      if (flops[f].chain < 0) value[flops[f].q] = other_q_value[f];
    evaluate_frame(value);
    for (int f = 0; f < (int)flops.size(); f++)
      if (flops[f].chain < 0) {
        W next = value[flops[f].capture];
        other_q_value[f] = next.x ? WX : next;
      }
  }
  int known = 0;
  for (int f = 0; f < (int)flops.size(); f++)
    if (flops[f].chain < 0 && !other_q_value[f].x) known++;
  printf("flops outside the chains: %d, %d held by their reset in test mode\n",
         (int)(flops.size() - scan_flops.size()), known);
}

// FAULT SIMULATION OF THE CAPTURE FRAME
// Good values of 64 patterns, then each fault's effect through its cone in
// level order.
struct Scratch {
  vector<W> faulty;
  vector<unsigned> stamp;
  vector<unsigned> queued;
  vector<vector<int>> buckets;
  unsigned current = 1;
  void init() {
    faulty.assign(net_names.size(), WX);
    stamp.assign(net_names.size(), 0);
    queued.assign(gates.size(), 0);
    buckets.assign(level_count + 1, {});
  }
};

static vector<char> observed_capture;  // per net: capture of a scanned flop
static vector<char> observed_output;   // per net: an output strobed before capture

static u64 simulate_fault(const Fault &fault, const vector<W> &good, u64 clock_mask, Scratch &s) {
  s.current++;
  unsigned stamp = s.current;
  auto value = [&](int net) -> const W & { return s.stamp[net] == stamp ? s.faulty[net] : good[net]; };
  u64 detected = 0;
  int lowest = level_count, highest = 0;
  auto schedule_loads = [&](int net) {
    for (auto &load : fanout[net]) {
      int g = load.first;
      if (s.queued[g] == stamp) continue;
      s.queued[g] = stamp;
      int level = gates[g].level;
      s.buckets[level].push_back(g);
      lowest = min(lowest, level);
      highest = max(highest, level);
    }
  };
  auto observe = [&](int net, const W &faulty) {
    if (observed_capture[net]) detected |= wdiff(good[net], faulty);
    if (observed_output[net]) detected |= wdiff(good[net], faulty) & clock_mask;
  };
  W forced = wconst(fault.value);
  W in[16];
  if (fault.type == 0) {
    if (wsame(good[fault.net], forced)) return 0;
    s.faulty[fault.net] = forced;
    s.stamp[fault.net] = stamp;
    observe(fault.net, forced);
    schedule_loads(fault.net);
  } else {
    const Gate &gate = gates[fault.gate];
    if (wsame(good[fault.net], forced)) return 0;
    for (size_t i = 0; i < gate.in.size(); i++) in[i] = good[gate.in[i]];
    in[fault.input] = forced;
    W out = evaluate(functions[gate.function], in);
    if (wsame(out, good[gate.out])) return 0;
    s.faulty[gate.out] = out;
    s.stamp[gate.out] = stamp;
    observe(gate.out, out);
    schedule_loads(gate.out);
  }
  for (int level = lowest; level <= highest; level++) {
    auto &bucket = s.buckets[level];
    for (size_t b = 0; b < bucket.size(); b++) {
      int g = bucket[b];
      const Gate &gate = gates[g];
      for (size_t i = 0; i < gate.in.size(); i++) in[i] = value(gate.in[i]);
      if (fault.type == 1 && g == fault.gate) in[fault.input] = forced;
      W out = evaluate(functions[gate.function], in);
      if (fault.type == 0 && gate.out == fault.net) continue;
      if (wsame(out, good[gate.out])) continue;
      s.faulty[gate.out] = out;
      s.stamp[gate.out] = stamp;
      observe(gate.out, out);
      schedule_loads(gate.out);
    }
    bucket.clear();
  }
  return detected;
}

// PATTERNS
// A pattern sets every free input and loads every scanned flop; its mode is
// a clock capture or a reset pulse.
struct Pattern {
  vector<int8_t> free_values, load;
  int reset_mode = 0;
};
static vector<Pattern> patterns;

static void set_word(vector<W> &good, const vector<Pattern> &list, int first, int count) {
  int nets = net_names.size();
  u64 reset_mode = 0;
  for (int p = 0; p < count; p++)
    if (list[first + p].reset_mode) reset_mode |= 1ULL << p;
  for (int n = 0; n < nets; n++)
    if (source_kind[n] != S_NONE && source_kind[n] != S_FREE && source_kind[n] != S_SCAN_Q)
      good[n] = capture_source(n, reset_mode);
  for (size_t i = 0; i < free_nets.size(); i++) {
    W w = {0, 0};
    for (int p = 0; p < count; p++)
      if (list[first + p].free_values[i]) w.v |= 1ULL << p;
    good[free_nets[i]] = w;
  }
  for (size_t i = 0; i < scan_flops.size(); i++) {
    W w = {0, 0};
    for (int p = 0; p < count; p++)
      if (list[first + p].load[i]) w.v |= 1ULL << p;
    good[flops[scan_flops[i]].q] = w;
  }
  evaluate_frame(good);
}

// Fault simulation of patterns against a fault list, in words of 64.
// first_detect gets the index of the first detecting pattern or stays -1.
static void simulate_patterns(const vector<Pattern> &list, const vector<int> &targets, vector<int> &first_detect,
                              vector<Scratch> &scratch, bool reverse_order = false) {
  vector<W> good(net_names.size());
  vector<char> done(targets.size(), 0);
  int words = (list.size() + 63) / 64;
  for (int w = 0; w < words; w++) {
    int first = reverse_order ? max(0, (int)list.size() - (w + 1) * 64) : w * 64;
    int count = reverse_order ? (int)list.size() - w * 64 - first : min(64, (int)list.size() - first);
    set_word(good, list, first, count);
    u64 valid = count == 64 ? ~0ULL : ((1ULL << count) - 1);
    u64 clock_mask = 0;
    for (int p = 0; p < count; p++)
      if (!list[first + p].reset_mode) clock_mask |= 1ULL << p;
    clock_mask &= valid;
    vector<int> pending;
    for (size_t t = 0; t < targets.size(); t++)
      if (!done[t]) pending.push_back(t);
    parallel_for((pending.size() + 255) / 256, [&](int chunk, int thread) {
      for (size_t k = chunk * 256; k < min(pending.size(), (size_t)(chunk + 1) * 256); k++) {
        int t = pending[k];
        u64 hit = simulate_fault(faults[targets[t]], good, clock_mask, scratch[thread]) & valid;
        if (!hit) continue;
        int bit = reverse_order ? 63 - __builtin_clzll(hit) : __builtin_ctzll(hit);
        first_detect[t] = first + bit;
        done[t] = 1;
      }
    });
  }
}

// CHAIN TEST
// After a reset pulse, three loads of 0011... through every chain, the
// second and third unloaded and compared. Each vector is a rising edge with the previous vector's inputs,
// the falling edge with its own, and the strobe.
static int chain_length_max() {
  int longest = 0;
  for (auto &chain : chains) longest = max(longest, chain.length);
  return longest;
}

static int chain_bit(int t) { return ((t - 1) % 4) >= 2; }

static bool unknown_as_zero = false;
static vector<int> shift_candidates;  // shift faults that the chain test leaves
static vector<char> unknown_unload;   // faults whose unload differs from the good one in unknown bits alone
static int chain_unknown_unload = 0;
static vector<int> shift_cause;

static void shift_inputs(vector<W> &value, int t) {
  for (int n = 0; n < (int)net_names.size(); n++) {
    switch (source_kind[n]) {
      case S_FREE: value[n] = wconst(0); break;
      case S_CLOCK:
      case S_HOLD0:
      case S_CONST0: value[n] = wconst(0); break;
      case S_CONST1:
      case S_RESET:
      case S_SCAN_ENABLE: value[n] = wconst(1); break;
      case S_UNKNOWN: value[n] = unknown_as_zero ? wconst(0) : WX; break;
      default: break;
    }
  }
  if (t > 0)
    for (auto &chain : chains) value[chain.scan_in] = wconst(chain_bit(t));
}

struct Injection {
  vector<vector<pair<int, pair<u64, u64>>>> gate_inputs;  // gate -> (input, (mask, value))
  vector<pair<int, pair<u64, u64>>> nets;                 // (net, (mask, value))
  vector<char> gate_has;
  vector<char> net_has;
  vector<pair<int, pair<u64, u64>>> initial;              // (flop, (mask, value)) after the reset pulse
};

// Flat indices of the gates in the input cones of some nets, in level order.
static vector<int> cone_order(const vector<int> &roots) {
  vector<char> seen(net_names.size(), 0), take(gates.size(), 0);
  vector<int> stack(roots.begin(), roots.end());
  while (!stack.empty()) {
    int net = stack.back();
    stack.pop_back();
    if (seen[net]) continue;
    seen[net] = 1;
    int g = driver[net];
    if (g < 0) continue;
    take[g] = 1;
    for (int input : gates[g].in) stack.push_back(input);
  }
  vector<int> list;
  for (size_t k = 0; k < flat_gate.size(); k++)
    if (take[flat_gate[k]]) list.push_back(k);
  return list;
}

static void evaluate_injected(vector<W> &value, const Injection *injection, const vector<int> *subset = nullptr) {
  W in[16];
  if (injection)
    for (auto &entry : injection->nets)
      if (driver[entry.first] < 0) {
        W &w = value[entry.first];
        u64 mask = entry.second.first;
        w.x &= ~mask;
        w.v = (w.v & ~mask) | (entry.second.second & mask);
      }
  W *v = value.data();
  const int *flat = flat_inputs.data();
  size_t total = subset ? subset->size() : flat_out.size();
  for (size_t index = 0; index < total; index++) {
    size_t k = subset ? (*subset)[index] : index;
    int begin = flat_begin[k], end = flat_begin[k + 1];
    for (int i = begin; i < end; i++) in[i - begin] = v[flat[i]];
    int g = flat_gate[k];
    if (injection && injection->gate_has[g])
      for (auto &entry : injection->gate_inputs[g]) {
        W &w = in[entry.first];
        u64 mask = entry.second.first;
        w.x &= ~mask;
        w.v = (w.v & ~mask) | (entry.second.second & mask);
      }
    W out = evaluate(*flat_function[k], in);
    int net = flat_out[k];
    if (injection && injection->net_has[net])
      for (auto &entry : injection->nets)
        if (entry.first == net) {
          u64 mask = entry.second.first;
          out.x &= ~mask;
          out.v = (out.v & ~mask) | (entry.second.second & mask);
        }
    v[net] = out;
  }
}

// Runs the chain test on 64 machines. Returns per machine whether a
// compared strobe differed from the expected bit. With record set, keeps
// each vector's good values of the scanned flops' capture inputs.
static int chain_vectors = 0;
static vector<vector<W>> chain_expected;       // vector -> scan out values (good machine)
static vector<vector<uint8_t>> recorded_inputs;  // vector -> per scanned flop, its capture inputs (0, 1, 2)

static vector<int> fall_cone, strobe_cone;

static thread_local u64 chain_possible = 0;
static vector<char> unreset;  // flops that the reset pulse leaves unknown

static u64 chain_test(const Injection *injection, bool record) {
  chain_possible = 0;
  int nets = net_names.size();
  if (fall_cone.empty()) {
    vector<int> roots, outs;
    for (auto &flop : flops)
      if (flop.edge != 1) roots.push_back(flop.capture);
    for (auto &chain : chains) outs.push_back(chain.scan_out);
    fall_cone = cone_order(roots);
    strobe_cone = cone_order(outs);
  }
  int length = chain_length_max();
  chain_vectors = 3 * length;
  vector<W> value(nets, WX);
  vector<W> state(flops.size(), WX);
  auto load_state = [&]() {
    for (size_t f = 0; f < flops.size(); f++) value[flops[f].q] = state[f];
  };
  auto take = [&](int edge) {
    for (size_t f = 0; f < flops.size(); f++)
      if (edge < 0 || flops[f].edge == edge || flops[f].edge == 0) state[f] = value[flops[f].capture];
  };
  u64 detected = 0;
  if (record) {
    chain_expected.assign(chain_vectors + 1, vector<W>(chains.size(), WX));
    recorded_inputs.assign(chain_vectors + 1, {});
  }
  // setup vectors: no clock, rst_n pulsed low so that every flop with a
  // reset starts known
  for (int pulse = 0; pulse < 2; pulse++) {
    shift_inputs(value, 0);
    value[net_reset] = wconst(pulse == 0 ? 0 : 1);
    value[net_capture_rise] = wconst(0);
    value[net_capture_fall] = wconst(0);
    load_state();
    evaluate_injected(value, injection);
    take(-1);
  }
  if (record) {
    unreset.assign(flops.size(), 0);
    for (size_t f = 0; f < flops.size(); f++) unreset[f] = state[f].x & 1;
  }
  if (injection)
    for (auto &entry : injection->initial) {
      W &w = state[entry.first];
      u64 mask = entry.second.first & w.x;
      w.x &= ~mask;
      w.v = (w.v & ~mask) | (entry.second.second & mask);
    }
  for (int t = 1; t <= chain_vectors; t++) {
    // rising edge, the previous vector's inputs
    shift_inputs(value, t - 1);
    value[net_capture_rise] = wconst(1);
    value[net_capture_fall] = wconst(0);
    load_state();
    evaluate_injected(value, injection);
    if (record) {
      auto &row = recorded_inputs[t];
      for (int f : scan_flops)
        if (flops[f].edge == 1)
          for (int net : gates[flops[f].gate].in) {
            W w = value[net];
            row.push_back(w.x & 1 ? 2 : (w.v & 1));
          }
    }
    take(1);
    // falling edge, this vector's inputs
    shift_inputs(value, t);
    value[net_capture_rise] = wconst(0);
    value[net_capture_fall] = wconst(1);
    load_state();
    evaluate_injected(value, injection, &fall_cone);
    if (record) {
      auto &row = recorded_inputs[t];
      for (int f : scan_flops)
        if (flops[f].edge == 2)
          for (int net : gates[flops[f].gate].in) {
            W w = value[net];
            row.push_back(w.x & 1 ? 2 : (w.v & 1));
          }
    }
    take(2);
    // strobe
    value[net_capture_fall] = wconst(0);
    load_state();
    evaluate_injected(value, injection, &strobe_cone);
    for (size_t c = 0; c < chains.size(); c++) {
      W seen = value[chains[c].scan_out];
      if (record) chain_expected[t][c] = seen;
      if (t > length && !injection) continue;
      if (t > length) {
        detected |= wdiff(seen, chain_expected[t][c]);
        chain_possible |= seen.x & ~chain_expected[t][c].x;
      }
    }
  }
  return detected;
}

// Offsets of each scanned flop's capture inputs in a recorded row.
static vector<int> record_offset;
static void record_offsets() {
  record_offset.assign(flops.size(), -1);
  int offset = 0;
  for (int f : scan_flops)
    if (flops[f].edge == 1) record_offset[f] = offset, offset += gates[flops[f].gate].in.size();
  for (int f : scan_flops)
    if (flops[f].edge == 2) record_offset[f] = offset, offset += gates[flops[f].gate].in.size();
}

static int scalar_table(const Function &function, const uint8_t *in) {
  W w[16];
  for (int i = 0; i < function.inputs; i++) w[i] = in[i] == 2 ? WX : wconst(in[i]);
  W out = evaluate(function, w);
  return out.x & 1 ? 2 : (out.v & 1);
}

// A fault that acts on one scanned flop's capture inputs alone. Were every
// compared strobe to match, the flops behind it would hold the good values
// from vector length + 1 on, so the whole faulty machine would equal the
// good one; a next value that differs from the good one under the fault,
// taken from the good inputs in that span, therefore proves a mismatch.
static bool single_flop_detects(int f, int input, int value) {
  const Flop &flop = flops[f];
  const Gate &gate = gates[flop.gate];
  const Function &function = functions[gate.function];
  int length = chain_length_max();
  int travel = chains[flop.chain].length - 1 - flop.position;
  uint8_t in[16];
  for (int t = length + 2; t + travel <= chain_vectors; t++) {
    const uint8_t *row = recorded_inputs[t].data() + record_offset[f];
    for (size_t i = 0; i < gate.in.size(); i++) in[i] = row[i];
    int good = scalar_table(function, in);
    in[input] = value;
    int bad = scalar_table(function, in);
    if (good != 2 && bad != 2 && good != bad) return true;
  }
  return false;
}

static void chain_test_faults(vector<int> &candidates, double &seconds) {
  double start = now();
  record_offsets();
  chain_test(nullptr, true);
  int length = chain_length_max();
  // The expected unload must be known and both values must pass.
  for (size_t c = 0; c < chains.size(); c++) {
    int ones = 0, zeros = 0;
    for (int t = length + 1; t <= chain_vectors; t++) {
      W w = chain_expected[t][c];
      if (w.x & 1) die("chain test: unknown expected bit on " + chains[c].out_name + " at vector " + to_string(t));
      if (w.v & 1) ones++;
      else zeros++;
    }
    if (!ones || !zeros) die("chain test: constant unload on " + chains[c].out_name);
  }

  // Nets that act on the shift: scan enables, clears and presets of the
  // scanned flops, the clock gates' test inputs, and the scan outputs.
  int nets = net_names.size();
  vector<char> control(nets, 0);
  vector<int> stack;
  for (int f : scan_flops) {
    const Gate &gate = gates[flops[f].gate];
    for (size_t i = 0; i < gate.in.size(); i++)
      if (flops[f].roles[i] == "se" || flops[f].roles[i] == "async") stack.push_back(gate.in[i]);
  }
  for (auto &entry : latch_roles) {
    const Gate &gate = gates[entry.first];
    for (size_t i = 0; i < gate.in.size(); i++)
      if (entry.second[i] == "test") stack.push_back(gate.in[i]);
  }
  for (auto &chain : chains) stack.push_back(chain.scan_out);
  while (!stack.empty()) {
    int net = stack.back();
    stack.pop_back();
    if (control[net]) continue;
    control[net] = 1;
    int g = driver[net];
    if (g >= 0)
      for (int input : gates[g].in) stack.push_back(input);
  }
  // A clock gate's latch acts on the shift through the gated clock: the
  // faults on its pins are sited at the latch, which is marked itself (its
  // functional enable's cone is not: in shift the test input opens it).
  for (auto &entry : latch_roles) control[gates[entry.first].out] = 1;

  // Scan data paths: each net to the flop that it feeds, and its inversion.
  vector<int> path_flop(nets, -1), path_parity(nets, 0);
  for (auto &entry : scan_paths) {
    int parity = 0;
    auto &list = entry.second;
    for (size_t k = 0; k < list.size(); k++) {
      path_flop[list[k]] = entry.first;
      path_parity[list[k]] = parity;
      int g = driver[list[k]];
      if (g >= 0 && k + 1 < list.size()) parity ^= functions[gates[g].function].table[0];
    }
  }
  vector<char> out_path(nets, 0);
  for (auto &chain : chains)
    for (int net : chain.out_path) out_path[net] = 1;

  vector<int> full;
  vector<pair<int, int>> split_single;  // fault, the one flop without reset that it acts on
  int by_rule = 0;
  for (int r : candidates) {
    Fault &fault = faults[r];
    int flop = -1, input = -1, forced = fault.value;
    if (fault.type == 1 && gates[fault.gate].kind == G_CAPTURE && flops[flop_of_capture[gates[fault.gate].out]].chain >= 0) {
      flop = flop_of_capture[gates[fault.gate].out];
      input = fault.input;
    } else {
      int net = fault.type == 1 ? gates[fault.gate].out : fault.net;
      if (fault.type == 1 && !(path_flop[net] >= 0 && path_flop[fault.net] == path_flop[net]) &&
          !(out_path[net] && out_path[fault.net]))
        net = -1;
      if (net >= 0 && out_path[net]) {
        fault.fault_class = C_CHAIN;
        by_rule++;
        continue;
      }
      if (net >= 0 && path_flop[net] >= 0) {
        flop = path_flop[net];
        const Gate &gate = gates[flops[flop].gate];
        for (size_t i = 0; i < gate.in.size(); i++)
          if (flops[flop].roles[i] == "si") input = i;
        int parity = path_parity[net];
        if (fault.type == 1) {
          // an input pin of a path cell: its output takes the forced input's image
          const Function &function = functions[gates[fault.gate].function];
          forced = function.table[fault.value];
        }
        forced ^= parity;
      }
    }
    if (flop >= 0 && input >= 0) {
      if (single_flop_detects(flop, input, forced)) {
        fault.fault_class = C_CHAIN;
        by_rule++;
      } else if (flops[flop].roles[input] == "se" && unreset[flop]) {
        split_single.push_back({r, flop});
      } else if (flops[flop].roles[input] == "se") {
        shift_candidates.push_back(r);
      }
      continue;
    }
    int site = fault.type == 1 ? gates[fault.gate].out : fault.net;
    if (control[site]) full.push_back(r);
  }

  // Machines side by side for the rest: shared controls and scan enables
  // whose flop takes data that the chain feeds back.
  printf("chain test: good machine %.1f s, %d faults by the flop rule, %zu to simulate\n", now() - start, by_rule,
         full.size());
  vector<u64> hits((full.size() + 63) / 64, 0), possible(hits.size(), 0);
  parallel_for(hits.size(), [&](int word, int) {
    Injection injection;
    injection.gate_inputs.assign(gates.size(), {});
    injection.gate_has.assign(gates.size(), 0);
    injection.net_has.assign(nets, 0);
    for (int b = 0; b < 64 && word * 64 + b < (int)full.size(); b++) {
      const Fault &fault = faults[full[word * 64 + b]];
      u64 mask = 1ULL << b;
      u64 bits = fault.value ? mask : 0;
      if (fault.type == 1) {
        injection.gate_inputs[fault.gate].push_back({fault.input, {mask, bits}});
        injection.gate_has[fault.gate] = 1;
      } else {
        injection.nets.push_back({fault.net, {mask, bits}});
        injection.net_has[fault.net] = 1;
      }
    }
    hits[word] = chain_test(&injection, false);
    possible[word] = chain_possible & ~hits[word];
  });
  int by_simulation = 0;
  vector<int> missed;
  unknown_unload.assign(faults.size(), 0);
  for (size_t k = 0; k < full.size(); k++)
    if (possible[k / 64] >> (k % 64) & 1) unknown_unload[full[k]] = 1;
  for (size_t k = 0; k < full.size(); k++)
    if (hits[k / 64] >> (k % 64) & 1) {
      faults[full[k]].fault_class = C_CHAIN;
      by_simulation++;
    } else {
      missed.push_back(full[k]);
    }

  // The rest once more with the SRAM and monitor outputs at 0: a fault
  // that is then seen differs only in unknown bits behind the macros.
  unknown_as_zero = true;
  vector<u64> relaxed((missed.size() + 63) / 64, 0);
  parallel_for(relaxed.size(), [&](int word, int) {
    Injection injection;
    injection.gate_inputs.assign(gates.size(), {});
    injection.gate_has.assign(gates.size(), 0);
    injection.net_has.assign(nets, 0);
    for (int b = 0; b < 64 && word * 64 + b < (int)missed.size(); b++) {
      const Fault &fault = faults[missed[word * 64 + b]];
      u64 mask = 1ULL << b;
      u64 bits = fault.value ? mask : 0;
      if (fault.type == 1) {
        injection.gate_inputs[fault.gate].push_back({fault.input, {mask, bits}});
        injection.gate_has[fault.gate] = 1;
      } else {
        injection.nets.push_back({fault.net, {mask, bits}});
        injection.net_has[fault.net] = 1;
      }
    }
    relaxed[word] = chain_test(&injection, false);
  });
  unknown_as_zero = false;
  shift_cause.assign(faults.size(), K_NONE);
  int behind_macros = 0;
  for (size_t k = 0; k < missed.size(); k++)
    if (relaxed[k / 64] >> (k % 64) & 1) {
      shift_cause[missed[k]] = K_SRAM_OUTPUT;
      behind_macros++;
    }
  // A flop without reset that the fault keeps from loading holds its
  // power-up value, which the simulation leaves unknown. Each such fault
  // runs once with that value 0 and once with it 1; it is credited only if
  // both runs unload a wrong bit, so whatever the flop held, the chain test
  // fails.
  auto injection_for = [&](Injection &injection, const Fault &fault, u64 mask) {
    u64 bits = fault.value ? mask : 0;
    if (fault.type == 1) {
      injection.gate_inputs[fault.gate].push_back({fault.input, {mask, bits}});
      injection.gate_has[fault.gate] = 1;
    } else {
      injection.nets.push_back({fault.net, {mask, bits}});
      injection.net_has[fault.net] = 1;
    }
  };
  vector<u64> split_hits((split_single.size() + 31) / 32, 0), split_possible(split_hits.size(), 0);
  parallel_for(split_hits.size(), [&](int word, int) {
    Injection injection;
    injection.gate_inputs.assign(gates.size(), {});
    injection.gate_has.assign(gates.size(), 0);
    injection.net_has.assign(nets, 0);
    for (int k = 0; k < 32 && word * 32 + k < (int)split_single.size(); k++) {
      auto &entry = split_single[word * 32 + k];
      u64 pair_mask = 3ULL << (2 * k);
      injection_for(injection, faults[entry.first], pair_mask);
      injection.initial.push_back({entry.second, {pair_mask, 2ULL << (2 * k)}});
    }
    split_hits[word] = chain_test(&injection, false);
    split_possible[word] = chain_possible;
  });
  int by_split = 0;
  for (size_t k = 0; k < split_single.size(); k++) {
    if (((split_hits[k / 32] >> (2 * (k % 32))) & 3) == 3) {
      faults[split_single[k].first].fault_class = C_CHAIN;
      by_split++;
    } else if ((split_possible[k / 32] >> (2 * (k % 32))) & 3) {
      unknown_unload[split_single[k].first] = 1;
    }
  }
  // The same for a fault on a shared net that leaves unknown bits only,
  // over every combination of the held values of the flops without reset
  // that it reaches where they are six or fewer, else over the two values
  // of the one nearest its chain's output, the others left unknown.
  vector<int> reaches;
  vector<vector<int>> held;
  for (size_t k = 0; k < full.size(); k++) {
    if (!(possible[k / 64] >> (k % 64) & 1) || faults[full[k]].fault_class == C_CHAIN) continue;
    const Fault &fault = faults[full[k]];
    vector<char> seen(nets, 0);
    vector<int> stack = {fault.type == 1 ? gates[fault.gate].out : fault.net};
    set<int> reached;
    while (!stack.empty()) {
      int net = stack.back();
      stack.pop_back();
      if (seen[net]) continue;
      seen[net] = 1;
      int owner = flop_of_capture[net];
      if (owner >= 0) {
        if (unreset[owner] && flops[owner].chain >= 0) reached.insert(owner);
        continue;
      }
      for (auto &load : fanout[net]) stack.push_back(gates[load.first].out);
    }
    if (reached.empty()) continue;
    vector<int> chosen(reached.begin(), reached.end());
    if (chosen.size() > 6) {
      int nearest = chosen[0];
      for (int f : chosen)
        if (chains[flops[f].chain].length - flops[f].position <
            chains[flops[nearest].chain].length - flops[nearest].position)
          nearest = f;
      chosen = {nearest};
    }
    reaches.push_back(full[k]);
    held.push_back(chosen);
  }
  vector<u64> group_hits(reaches.size(), 0);
  parallel_for(reaches.size(), [&](int k, int) {
    Injection injection;
    injection.gate_inputs.assign(gates.size(), {});
    injection.gate_has.assign(gates.size(), 0);
    injection.net_has.assign(nets, 0);
    int combinations = 1 << held[k].size();
    u64 mask = combinations == 64 ? ~0ULL : ((1ULL << combinations) - 1);
    injection_for(injection, faults[reaches[k]], mask);
    for (size_t h = 0; h < held[k].size(); h++) {
      u64 ones = 0;
      for (int c = 0; c < combinations; c++)
        if (c >> h & 1) ones |= 1ULL << c;
      injection.initial.push_back({held[k][h], {mask, ones}});
    }
    group_hits[k] = (chain_test(&injection, false) & mask) == mask;
  });
  int by_groups = 0;
  for (size_t k = 0; k < reaches.size(); k++)
    if (group_hits[k]) {
      faults[reaches[k]].fault_class = C_CHAIN;
      by_groups++;
    }
  for (auto &entry : split_single)
    if (faults[entry.first].fault_class != C_CHAIN) shift_candidates.push_back(entry.first);
  for (int r : missed)
    if (faults[r].fault_class != C_CHAIN) shift_candidates.push_back(r);
  printf("chain test: %d of %zu single-flop faults and %d of %zu shared ones credited over the held values\n",
         by_split, split_single.size(), by_groups, reaches.size());
  chain_unknown_unload = 0;
  for (size_t k = 0; k < full.size(); k++)
    if ((possible[k / 64] >> (k % 64) & 1) && shift_cause[full[k]] == K_NONE &&
        faults[full[k]].fault_class != C_CHAIN)
      chain_unknown_unload++;
  printf("chain test: %d of the %zu missed are seen with the macros' outputs at 0, %d others unload unknown bits\n",
         behind_macros, missed.size(), chain_unknown_unload);
  seconds = now() - start;
  printf("chain test: %d vectors, %d faults credited by the flop rule, %d of %zu by simulation, %.1f s\n",
         chain_vectors, by_rule, by_simulation, full.size(), seconds);
}

// ONE PATTERN'S SLICE
// The replay's slice of one pattern on 64 machines: the reset pulse, the
// load with its strobes masked, the capture and the unload. Returns per
// machine whether a strobe that the good machine knows differed. The
// pattern list and its index in it are the program's.
static vector<Pattern> *slice_patterns = nullptr;
static map<int, vector<vector<W>>> slice_expected;  // pattern -> vector -> outputs

static thread_local u64 slice_possible = 0;

static u64 slice_test(int index, const Injection *injection, bool record) {
  slice_possible = 0;
  int nets = net_names.size();
  int length = chain_length_max();
  const Pattern &pattern = (*slice_patterns)[index];
  vector<W> value(nets, WX);
  vector<W> state(flops.size(), WX);
  vector<int> bit_of(net_names.size(), -1);
  for (size_t i = 0; i < free_nets.size(); i++) bit_of[free_nets[i]] = i;
  vector<int> load_of(flops.size(), -1);
  for (size_t i = 0; i < scan_flops.size(); i++) load_of[scan_flops[i]] = i;
  auto load_state = [&]() {
    for (size_t f = 0; f < flops.size(); f++) value[flops[f].q] = state[f];
  };
  auto take = [&](int edge) {
    for (size_t f = 0; f < flops.size(); f++)
      if (edge < 0 || flops[f].edge == edge || flops[f].edge == 0) state[f] = value[flops[f].capture];
  };
  // inputs of one vector: kind 0 setup, 1 reset low, 2 load shift k, 3 capture V1, 4 V2, 5 V3, 6 unload shift
  auto inputs = [&](int kind, int k) {
    shift_inputs(value, 0);
    if (kind == 1) value[net_reset] = wconst(0);
    if (kind >= 3 && kind <= 5)
      for (size_t i = 0; i < free_nets.size(); i++) value[free_nets[i]] = wconst(pattern.free_values[i]);
    if (kind == 3 || kind == 4) value[net_scan_enable] = wconst(0);
    if (kind == 4 && pattern.reset_mode) value[net_reset] = wconst(0);
    const Pattern *loading = kind == 2 ? &pattern
                             : (kind == 6 && index + 1 < (int)slice_patterns->size()) ? &(*slice_patterns)[index + 1]
                                                                                       : nullptr;
    if (loading)
      for (auto &chain : chains) {
        int position = length - k;
        int bit = 0;
        if (position < chain.length) {
          int f = chain.flops[position];
          bit = loading->load[load_of[f]] ^ load_parity[f];
        }
        value[chain.scan_in] = wconst(bit);
      }
  };
  vector<pair<int, int>> program = {{0, 0}, {1, 0}, {0, 0}};
  for (int k = 1; k <= length; k++) program.push_back({2, k});
  program.push_back({3, 0});
  program.push_back({4, 0});
  program.push_back({5, 0});
  for (int k = 1; k <= length; k++) program.push_back({6, k});
  bool pulse_of[7] = {false, false, true, false, true, false, true};
  if (pattern.reset_mode) pulse_of[4] = false;
  auto &expected = slice_expected[index];
  if (record) expected.assign(program.size(), vector<W>(output_nets.size(), WX));
  u64 detected = 0;
  int previous_kind = 0, previous_k = 0;
  for (size_t v = 0; v < program.size(); v++) {
    int kind = program[v].first, k = program[v].second;
    if (pulse_of[kind]) {
      inputs(previous_kind, previous_k);
      value[net_capture_rise] = wconst(1);
      value[net_capture_fall] = wconst(0);
      load_state();
      evaluate_injected(value, injection);
      take(1);
      inputs(kind, k);
      value[net_capture_rise] = wconst(0);
      value[net_capture_fall] = wconst(1);
      load_state();
      evaluate_injected(value, injection, &fall_cone);
      take(2);
    } else {
      inputs(kind, k);
      value[net_capture_rise] = wconst(0);
      value[net_capture_fall] = wconst(0);
      load_state();
      evaluate_injected(value, injection);
      take(-1);
    }
    bool compared = kind == 3 || kind == 5 || kind == 6;
    // the strobe: every net when recording and at the capture vector, the
    // scan outputs' cone at the unload, nothing where no strobe is compared
    if (!record && !compared) {
      previous_kind = kind;
      previous_k = k;
      continue;
    }
    inputs(kind, k);
    value[net_capture_rise] = wconst(0);
    value[net_capture_fall] = wconst(0);
    load_state();
    evaluate_injected(value, injection, record || kind == 3 ? nullptr : &strobe_cone);
    for (size_t o = 0; o < output_nets.size(); o++) {
      W seen = value[output_nets[o]];
      if (record) {
        expected[v][o] = seen;
        continue;
      }
      if (!compared) continue;
      const Chain *unloading = nullptr;
      for (auto &chain : chains)
        if (chain.scan_out == output_nets[o]) unloading = &chain;
      if (kind == 3 && (unloading || pattern.reset_mode)) continue;
      if ((kind == 5 || kind == 6) && !unloading) continue;
      if (kind == 6 && k > unloading->length - 1) continue;
      detected |= wdiff(seen, expected[v][o]);
      slice_possible |= seen.x & ~expected[v][o].x;
    }
    previous_kind = kind;
    previous_k = k;
  }
  return detected;
}

// THE PROGRAM FROM ITS START
// A shift fault that the slices of single patterns see in unknown bits
// alone may show a known wrong bit in the program as the tester runs it:
// the setup, the chain test, then the patterns one after another with each
// unload overlapped with the next load, where a flop that takes its
// functional input in shift starts each load from the last pattern's
// values instead of unknown ones. Runs the setup, the chain test and the
// first COUNT patterns on 64 machines and returns per machine the first
// pattern whose compared strobes show a known wrong bit (-1 for none).
// A strobe counts only where the good machine's single-pattern slice
// knows it too, so only strobes that the program compares count; the two
// good machines must agree wherever both know a strobe. The slices of the
// first COUNT patterns must have been recorded.
static vector<vector<W>> program_expected;

static vector<int> program_test(int count, const Injection *injection, bool record) {
  int nets = net_names.size();
  int length = chain_length_max();
  vector<W> value(nets, WX);
  vector<W> state(flops.size(), WX);
  vector<int> load_of(flops.size(), -1);
  for (size_t i = 0; i < scan_flops.size(); i++) load_of[scan_flops[i]] = i;
  auto load_state = [&]() {
    for (size_t f = 0; f < flops.size(); f++) value[flops[f].q] = state[f];
  };
  auto take = [&](int edge) {
    for (size_t f = 0; f < flops.size(); f++)
      if (edge < 0 || flops[f].edge == edge || flops[f].edge == 0) state[f] = value[flops[f].capture];
  };
  // a vector: (kind, k, pattern); kinds as in the slice, 7 a chain test vector
  struct Step {
    int kind, k, pattern;
  };
  auto inputs = [&](const Step &step) {
    if (step.kind == 7) {
      shift_inputs(value, step.k);
      return;
    }
    shift_inputs(value, 0);
    if (step.kind == 1) value[net_reset] = wconst(0);
    if (step.kind < 2) return;
    const Pattern &pattern = (*slice_patterns)[step.pattern];
    if (step.kind >= 3 && step.kind <= 5)
      for (size_t i = 0; i < free_nets.size(); i++) value[free_nets[i]] = wconst(pattern.free_values[i]);
    if (step.kind == 3 || step.kind == 4) value[net_scan_enable] = wconst(0);
    if (step.kind == 4 && pattern.reset_mode) value[net_reset] = wconst(0);
    const Pattern *loading = step.kind == 2 ? &pattern
                             : (step.kind == 6 && step.pattern + 1 < (int)slice_patterns->size())
                                 ? &(*slice_patterns)[step.pattern + 1]
                                 : nullptr;
    if (loading)
      for (auto &chain : chains) {
        int position = length - step.k;
        int bit = 0;
        if (position < chain.length) {
          int f = chain.flops[position];
          bit = loading->load[load_of[f]] ^ load_parity[f];
        }
        value[chain.scan_in] = wconst(bit);
      }
  };
  vector<Step> program = {{0, 0, -1}, {1, 0, -1}, {0, 0, -1}};
  for (int t = 1; t <= chain_vectors; t++) program.push_back({7, t, -1});
  for (int k = 1; k <= length; k++) program.push_back({2, k, 0});
  for (int p = 0; p < count; p++) {
    program.push_back({3, 0, p});
    program.push_back({4, 0, p});
    program.push_back({5, 0, p});
    for (int k = 1; k <= length; k++) program.push_back({6, k, p});
  }
  if (record) program_expected.assign(program.size(), vector<W>(output_nets.size(), WX));
  vector<int> first(64, -1);
  u64 detected = 0;
  Step previous = program[0];
  for (size_t v = 0; v < program.size(); v++) {
    const Step &step = program[v];
    bool pulse = step.kind == 2 || step.kind == 6 || step.kind == 7 ||
                 (step.kind == 4 && !(*slice_patterns)[step.pattern].reset_mode);
    if (pulse) {
      inputs(previous);
      value[net_capture_rise] = wconst(1);
      value[net_capture_fall] = wconst(0);
      load_state();
      evaluate_injected(value, injection);
      take(1);
      inputs(step);
      value[net_capture_rise] = wconst(0);
      value[net_capture_fall] = wconst(1);
      load_state();
      evaluate_injected(value, injection, &fall_cone);
      take(2);
    } else {
      inputs(step);
      value[net_capture_rise] = wconst(0);
      value[net_capture_fall] = wconst(0);
      load_state();
      evaluate_injected(value, injection);
      take(-1);
    }
    previous = step;
    bool compared = step.kind == 3 || step.kind == 5 || step.kind == 6;
    if (!compared) continue;
    inputs(step);
    value[net_capture_rise] = wconst(0);
    value[net_capture_fall] = wconst(0);
    load_state();
    evaluate_injected(value, injection, step.kind == 3 ? nullptr : &strobe_cone);
    const Pattern &pattern = (*slice_patterns)[step.pattern];
    // the same vector in the pattern's own slice: three setup vectors, the load, then these
    int offset = 3 + length + (step.kind == 6 ? 3 + step.k - 1 : step.kind - 3);
    const auto &single = slice_expected.at(step.pattern);
    if (offset >= (int)single.size()) die("program test: slice of pattern " + to_string(step.pattern) + " too short");
    for (size_t o = 0; o < output_nets.size(); o++) {
      const Chain *unloading = nullptr;
      for (auto &chain : chains)
        if (chain.scan_out == output_nets[o]) unloading = &chain;
      if (step.kind == 3 && (unloading || pattern.reset_mode)) continue;
      if ((step.kind == 5 || step.kind == 6) && !unloading) continue;
      if (step.kind == 6 && step.k > unloading->length - 1) continue;
      W seen = value[output_nets[o]];
      W known = single[offset][o];
      if (record) {
        program_expected[v][o] = seen;
        if (!(known.x & 1) && !(seen.x & 1) && ((known.v ^ seen.v) & 1))
          die("program test: the good machine's program and its slice of pattern " + to_string(step.pattern) +
              " differ on " + output_names[o]);
        continue;
      }
      if (known.x & 1) continue;
      u64 hit = wdiff(seen, program_expected[v][o]) & ~detected;
      for (int b = 0; b < 64; b++)
        if (hit >> b & 1) first[b] = step.pattern;
      detected |= hit;
    }
  }
  return first;
}

// SCOAP-LIKE CONTROLLABILITY AND OBSERVATION DISTANCE
static const int INF = 1 << 28;

struct Config {
  vector<char> assignable;     // per net, a source the search may set
  vector<uint8_t> base;        // per net, the value of a fixed source (0, 1, 2)
  vector<char> observable;     // per net
  vector<int> cost0, cost1, distance;
};

static void prepare(Config &config) {
  int nets = net_names.size();
  config.cost0.assign(nets, INF);
  config.cost1.assign(nets, INF);
  for (int n = 0; n < nets; n++) {
    if (driver[n] >= 0) continue;
    if (config.assignable[n]) config.cost0[n] = config.cost1[n] = 1;
    else if (config.base[n] == 0) config.cost0[n] = 0;
    else if (config.base[n] == 1) config.cost1[n] = 0;
  }
  for (int g : order) {
    const Gate &gate = gates[g];
    const Function &function = functions[gate.function];
    int best[2] = {INF, INF};
    for (unsigned row = 0; row < function.table.size(); row++) {
      int result = function.table[row];
      if (result == 2) continue;
      long sum = 1;
      for (size_t i = 0; i < gate.in.size(); i++) {
        sum += (row >> i & 1) ? config.cost1[gate.in[i]] : config.cost0[gate.in[i]];
        if (sum >= INF) break;
      }
      if (sum < best[result]) best[result] = sum;
    }
    config.cost0[gate.out] = best[0];
    config.cost1[gate.out] = best[1];
  }
  config.distance.assign(nets, INF);
  for (int n = 0; n < nets; n++)
    if (config.observable[n]) config.distance[n] = 0;
  for (int k = order.size() - 1; k >= 0; k--) {
    const Gate &gate = gates[order[k]];
    int d = config.distance[gate.out];
    if (d >= INF) continue;
    for (int input : gate.in) config.distance[input] = min(config.distance[input], d + 1);
  }
}

static void make_config(Config &config, bool free_test_mode, bool free_trst, bool free_scan_enable,
                        bool free_unknown, bool observe_macros, bool free_other_flops) {
  int nets = net_names.size();
  config.assignable.assign(nets, 0);
  config.base.assign(nets, 2);
  config.observable.assign(nets, 0);
  for (int n = 0; n < nets; n++) {
    int kind = source_kind[n];
    if (kind == S_NONE) continue;
    W w = capture_source(n, 0);
    config.base[n] = w.x ? 2 : (w.v & 1);
    if (kind == S_FREE || kind == S_SCAN_Q) config.assignable[n] = 1;
    if (n == net_test_mode && free_test_mode) config.assignable[n] = 1;
    if (n == net_trst && free_trst) config.assignable[n] = 1;
    if (n == net_scan_enable && free_scan_enable) config.assignable[n] = 1;
    if (n == net_reset && free_scan_enable) config.assignable[n] = 1;
    if (kind == S_UNKNOWN && free_unknown) config.assignable[n] = 1;
    if (kind == S_OTHER_Q && free_other_flops) config.assignable[n] = 1;
  }
  for (int f : scan_flops) config.observable[flops[f].capture] = 1;
  if (free_other_flops)
    for (auto &flop : flops) config.observable[flop.capture] = 1;
  for (int net : output_nets) config.observable[net] = 1;
  if (observe_macros)
    for (int n = 0; n < nets; n++)
      if (observe_only[n]) config.observable[n] = 1;
  prepare(config);
}

// PODEM
// Three values per net (0, 1, 2 unknown) for the good and the faulty
// machine; decisions only on assignable sources.
enum Result { FOUND, UNTESTABLE, ABORTED };

struct Search {
  const Config *config;
  const Fault *fault;
  vector<uint8_t> good, bad;
  vector<unsigned> queued;
  vector<vector<int>> buckets;
  unsigned stamp = 1;
  vector<pair<int, int>> cube;
  int backtracks = 0;

  void init(const Config &c) {
    config = &c;
    good.assign(net_names.size(), 2);
    bad.assign(net_names.size(), 2);
    queued.assign(gates.size(), 0);
    buckets.assign(level_count + 1, {});
  }

  int eval_gate(int g, bool faulty) {
    const Gate &gate = gates[g];
    uint8_t in[16];
    const vector<uint8_t> &value = faulty ? bad : good;
    for (size_t i = 0; i < gate.in.size(); i++) in[i] = value[gate.in[i]];
    if (faulty && fault->type == 1 && fault->gate == g) in[fault->input] = fault->value;
    const Function &function = functions[gate.function];
    bool known = true;
    for (size_t i = 0; i < gate.in.size(); i++)
      if (in[i] == 2) known = false;
    if (known) {
      unsigned row = 0;
      for (size_t i = 0; i < gate.in.size(); i++) row |= in[i] << i;
      return function.table[row];
    }
    return scalar_table(function, in);
  }

  void propagate(int net) {
    stamp++;
    int lowest = level_count, highest = 0;
    auto schedule = [&](int n) {
      for (auto &load : fanout[n]) {
        int g = load.first;
        if (queued[g] == stamp) continue;
        queued[g] = stamp;
        buckets[gates[g].level].push_back(g);
        lowest = min(lowest, gates[g].level);
        highest = max(highest, gates[g].level);
      }
    };
    schedule(net);
    if (fault->type == 1 && driver[net] < 0 && false) {}
    for (int level = lowest; level <= highest; level++) {
      auto &bucket = buckets[level];
      for (size_t b = 0; b < bucket.size(); b++) {
        int g = bucket[b];
        int out = gates[g].out;
        int g_value = eval_gate(g, false);
        int b_value = eval_gate(g, true);
        if (fault->type == 0 && out == fault->net) b_value = fault->value;
        if (g_value == good[out] && b_value == bad[out]) continue;
        good[out] = g_value;
        bad[out] = b_value;
        schedule(out);
      }
      bucket.clear();
    }
  }

  void set_source(int net, int value) {
    good[net] = value;
    bad[net] = (fault->type == 0 && fault->net == net) ? fault->value : value;
    propagate(net);
  }

  // Starting values: fixed sources and everything they imply.
  void start(const vector<uint8_t> &base_good) {
    good = base_good;
    bad = base_good;
    if (fault->type == 0) {
      bad[fault->net] = fault->value;
      propagate(fault->net);
    } else {
      int out = gates[fault->gate].out;
      int b_value = eval_gate(fault->gate, true);
      if (b_value != bad[out]) {
        bad[out] = b_value;
        propagate(out);
      }
    }
  }

  int site() const { return fault->net; }

  // Status: 1 detected, 0 go on (objective set), -1 conflict.
  int objective(int &net, int &value) {
    int s = site();
    int need = !fault->value;
    if (good[s] == fault->value) return -1;
    if (good[s] == 2) {
      net = s;
      value = need;
      return 0;
    }
    // difference frontier
    vector<int> frontier;
    vector<int> stack;
    vector<int> seen_gates;
    if (fault->type == 1) {
      int out = gates[fault->gate].out;
      if (good[out] != 2 && bad[out] != 2 && good[out] != bad[out]) stack.push_back(out);
      else if (good[out] == 2 || bad[out] == 2) frontier.push_back(fault->gate);
      else return -1;
    } else {
      stack.push_back(s);
    }
    set<int> visited;
    while (!stack.empty()) {
      int n = stack.back();
      stack.pop_back();
      if (visited.count(n)) continue;
      visited.insert(n);
      if (config->observable[n]) return 1;
      for (auto &load : fanout[n]) {
        int out = gates[load.first].out;
        if (good[out] != 2 && bad[out] != 2) {
          if (good[out] != bad[out]) stack.push_back(out);
        } else {
          frontier.push_back(load.first);
        }
      }
    }
    if (frontier.empty()) return -1;
    int best_gate = -1, best_distance = INF;
    for (int g : frontier) {
      int d = config->distance[gates[g].out];
      if (d < best_distance) best_distance = d, best_gate = g;
    }
    if (best_gate < 0) return -1;
    // an unknown input value that lets the difference through
    const Gate &gate = gates[best_gate];
    const Function &function = functions[gate.function];
    int count = gate.in.size();
    vector<int> unknown;
    for (int i = 0; i < count; i++)
      if (good[gate.in[i]] == 2 && !(fault->type == 1 && fault->gate == best_gate && fault->input == i))
        unknown.push_back(i);
    int best_input = -1, best_value = 0, best_cost = INF;
    for (size_t u = 0; u < unknown.size(); u++)
      for (int v = 0; v < 2; v++) {
        bool feasible = false;
        for (unsigned combo = 0; combo < (1u << unknown.size()) && !feasible; combo++) {
          if (((combo >> u) & 1) != (unsigned)v) continue;
          uint8_t gin[16], bin[16];
          for (int i = 0; i < count; i++) {
            gin[i] = good[gate.in[i]];
            bin[i] = bad[gate.in[i]];
          }
          for (size_t k = 0; k < unknown.size(); k++) {
            int i = unknown[k];
            gin[i] = (combo >> k) & 1;
            if (bin[i] == 2) bin[i] = gin[i];
          }
          if (fault->type == 1 && fault->gate == best_gate) bin[fault->input] = fault->value;
          int a = scalar_table(function, gin), b = scalar_table(function, bin);
          if (a != 2 && b != 2 && a != b) feasible = true;
        }
        if (!feasible) continue;
        int net_in = gate.in[unknown[u]];
        int cost = v ? config->cost1[net_in] : config->cost0[net_in];
        if (cost < best_cost) best_cost = cost, best_input = unknown[u], best_value = v;
      }
    if (best_input < 0) return -1;
    net = gate.in[best_input];
    value = best_value;
    return 0;
  }

  // Back from an objective to an assignable source.
  bool backtrace(int &net, int &value) {
    for (int steps = 0; steps < 100000; steps++) {
      int g = driver[net];
      if (g < 0) {
        if (!config->assignable[net] || good[net] != 2) return false;
        return true;
      }
      const Gate &gate = gates[g];
      const Function &function = functions[gate.function];
      int count = gate.in.size();
      vector<int> unknown;
      for (int i = 0; i < count; i++)
        if (good[gate.in[i]] == 2) unknown.push_back(i);
      if (unknown.empty()) return false;
      if (unknown.size() > 10) return false;
      vector<int> can(unknown.size(), 0);  // bit 0: value 0 appears, bit 1: value 1
      uint8_t in[16];
      for (int i = 0; i < count; i++) in[i] = good[gate.in[i]];
      bool any = false;
      for (unsigned combo = 0; combo < (1u << unknown.size()); combo++) {
        for (size_t k = 0; k < unknown.size(); k++) in[unknown[k]] = (combo >> k) & 1;
        unsigned row = 0;
        for (int i = 0; i < count; i++) row |= in[i] << i;
        if (function.table[row] != value) continue;
        any = true;
        for (size_t k = 0; k < unknown.size(); k++) can[k] |= 1 << ((combo >> k) & 1);
      }
      if (!any) return false;
      int pick = -1, pick_value = 0, pick_cost = -1;
      for (size_t k = 0; k < unknown.size(); k++)
        if (can[k] == 1 || can[k] == 2) {
          int v = can[k] == 2;
          int n = gate.in[unknown[k]];
          int cost = v ? config->cost1[n] : config->cost0[n];
          if (cost >= INF) continue;
          if (cost > pick_cost) pick_cost = cost, pick = unknown[k], pick_value = v;
        }
      if (pick < 0) {
        int best = INF;
        for (size_t k = 0; k < unknown.size(); k++)
          for (int v = 0; v < 2; v++) {
            if (!(can[k] >> v & 1)) continue;
            int n = gate.in[unknown[k]];
            int cost = v ? config->cost1[n] : config->cost0[n];
            if (cost < best) best = cost, pick = unknown[k], pick_value = v;
          }
        if (pick < 0) return false;
      }
      net = gate.in[pick];
      value = pick_value;
    }
    return false;
  }

  Result run(const Fault &f, const vector<uint8_t> &base_good, int limit,
             const vector<pair<int, int>> *fixed = nullptr) {
    fault = &f;
    start(base_good);
    if (fixed)
      for (auto &literal : *fixed) set_source(literal.first, literal.second);
    vector<array<int, 2>> decisions;  // net, flipped
    backtracks = 0;
    while (true) {
      int net = -1, value = 0;
      int status = objective(net, value);
      if (status == 1) {
        cube.clear();
        if (fixed) cube = *fixed;
        for (auto &d : decisions) cube.push_back({d[0], good[d[0]]});
        return FOUND;
      }
      if (status == 0 && backtrace(net, value)) {
        decisions.push_back({net, 0});
        set_source(net, value);
        continue;
      }
      // conflict: flip the last unflipped decision
      while (true) {
        if (decisions.empty()) return UNTESTABLE;
        auto &last = decisions.back();
        if (!last[1]) {
          last[1] = 1;
          if (++backtracks > limit) return ABORTED;
          set_source(last[0], 1 - good[last[0]]);
          break;
        }
        set_source(last[0], 2);
        decisions.pop_back();
      }
    }
  }
};

static vector<uint8_t> base_values(const Config &config) {
  int nets = net_names.size();
  vector<W> value(nets, WX);
  for (int n = 0; n < nets; n++)
    if (driver[n] < 0 && !config.assignable[n]) value[n] = config.base[n] == 2 ? WX : wconst(config.base[n]);
  evaluate_frame(value);
  vector<uint8_t> base(nets);
  for (int n = 0; n < nets; n++) base[n] = value[n].x & 1 ? 2 : (value[n].v & 1);
  return base;
}

// MAIN FLOW
int main(int argc, char **argv) {
  string model_path, out_dir;
  u64 seed = 1;
  int backtrack_limit = 100, random_words_max = 64, shift_slices = 16;
  for (int i = 1; i < argc; i++) {
    string a = argv[i];
    if (a == "--threads" && i + 1 < argc) threads_wanted = atoi(argv[++i]);
    else if (a == "--seed" && i + 1 < argc) seed = strtoull(argv[++i], nullptr, 10);
    else if (a == "--backtracks" && i + 1 < argc) backtrack_limit = atoi(argv[++i]);
    else if (a == "--random-words" && i + 1 < argc) random_words_max = atoi(argv[++i]);
    else if (a == "--shift-slices" && i + 1 < argc) shift_slices = atoi(argv[++i]);
    else if (model_path.empty()) model_path = a;
    else if (out_dir.empty()) out_dir = a;
    else die("usage: atpg MODEL OUTDIR [--threads N] [--seed S] [--backtracks N] [--random-words N] "
             "[--shift-slices N]");
  }
  if (out_dir.empty()) die("usage: atpg MODEL OUTDIR [--threads N] [--seed S]");
  if (shift_slices < 1) die("--shift-slices must be at least 1");
  setvbuf(stdout, nullptr, _IOLBF, 0);
  double start = now();
  load_model(model_path);
  levelize();
  flatten();
  build_faults();
  printf("model: %zu nets, %zu gates in %d levels, %zu flops (%zu scanned), %zu chains\n", net_names.size(),
         gates.size(), level_count, flops.size(), scan_flops.size(), chains.size());
  printf("faults: %zu pin faults, %zu after collapsing\n", faults.size(), representatives.size());
  observed_capture.assign(net_names.size(), 0);
  observed_output.assign(net_names.size(), 0);
  for (int f : scan_flops) observed_capture[flops[f].capture] = 1;
  for (int net : output_nets) observed_output[net] = 1;
  structural_classes();
  other_flops();

  // chain test
  vector<int> open;
  for (int r : representatives)
    if (faults[r].fault_class == C_NONE) open.push_back(r);
  double chain_seconds = 0;
  chain_test_faults(open, chain_seconds);
  vector<int> targets;
  for (int r : representatives)
    if (faults[r].fault_class == C_NONE) targets.push_back(r);

  vector<Scratch> scratch(threads_wanted);
  for (auto &s : scratch) s.init();

  // RANDOM PATTERNS
  // The first pattern pulses the reset with every flop loaded against its
  // reset value; the rest capture with the clock.
  double random_start = now();
  Random random(seed);
  vector<int> first_detect(targets.size(), -1);
  vector<char> detected(targets.size(), 0);
  int kept_random = 0;
  for (int word = 0; word < random_words_max; word++) {
    vector<Pattern> batch(64);
    for (int p = 0; p < 64; p++) {
      Pattern &pattern = batch[p];
      pattern.free_values.resize(free_nets.size());
      pattern.load.resize(scan_flops.size());
      for (auto &v : pattern.free_values) v = random.next() & 1;
      for (auto &v : pattern.load) v = random.next() & 1;
      if (word == 0 && p == 0) {
        pattern.reset_mode = 1;
        for (size_t i = 0; i < scan_flops.size(); i++) {
          int rv = flops[scan_flops[i]].reset_value;
          if (rv >= 0) pattern.load[i] = 1 - rv;
        }
      }
    }
    vector<int> pending, pending_index;
    for (size_t t = 0; t < targets.size(); t++)
      if (!detected[t]) pending.push_back(targets[t]), pending_index.push_back(t);
    vector<int> hit(pending.size(), -1);
    simulate_patterns(batch, pending, hit, scratch);
    vector<char> useful(64, 0);
    int found = 0;
    for (size_t k = 0; k < pending.size(); k++)
      if (hit[k] >= 0) useful[hit[k]] = 1;
    vector<int> renumber(64, -1);
    for (int p = 0; p < 64; p++)
      if (useful[p]) {
        renumber[p] = patterns.size();
        patterns.push_back(batch[p]);
      }
    for (size_t k = 0; k < pending.size(); k++)
      if (hit[k] >= 0) {
        detected[pending_index[k]] = 1;
        first_detect[pending_index[k]] = renumber[hit[k]];
        found++;
      }
    int remaining = 0;
    for (char d : detected) remaining += !d;
    printf("random word %d: %d detected, %d patterns kept, %d faults left\n", word, found,
           (int)count(useful.begin(), useful.end(), 1), remaining);
    fflush(stdout);
    if (found < 512 && word >= 3) break;
  }
  kept_random = patterns.size();
  double random_seconds = now() - random_start;

  // DETERMINISTIC TOP-OFF
  double topoff_start = now();
  Config config;
  make_config(config, false, false, false, false, false, false);
  vector<uint8_t> base = base_values(config);
  vector<int> result(targets.size(), -1);   // Result per target after the search
  vector<int> attempted(targets.size(), 0);
  vector<Search> workers(threads_wanted);
  for (auto &w : workers) w.init(config);
  // Each round builds 64 patterns in fixed lanes: a lane takes the next
  // open target of its own share as the primary fault, then extends the
  // cube with further targets of its share that a search with the cube's
  // values fixed can still test (dynamic compaction). The lanes do not
  // depend on the thread count, so the patterns do not either.
  const int lanes = 64, secondary_tries = 160, secondary_limit = 20;
  unordered_map<int, int> free_index, load_index;
  for (size_t i = 0; i < free_nets.size(); i++) free_index[free_nets[i]] = i;
  for (size_t i = 0; i < scan_flops.size(); i++) load_index[flops[scan_flops[i]].q] = i;
  int topoff_patterns = 0;
  vector<size_t> cursor(lanes, 0);
  vector<vector<int>> share(lanes);
  for (size_t t = 0; t < targets.size(); t++)
    if (!detected[t]) share[t % lanes].push_back(t);
  while (true) {
    vector<vector<pair<int, int>>> lane_cube(lanes);
    vector<vector<int>> lane_claims(lanes);
    parallel_for(lanes, [&](int lane, int thread) {
      Search &search = workers[thread];
      auto &list = share[lane];
      size_t &at = cursor[lane];
      while (at < list.size() && (detected[list[at]] || attempted[list[at]])) at++;
      if (at == list.size()) return;
      int primary = list[at];
      attempted[primary] = 1;
      Result outcome = search.run(faults[targets[primary]], base, backtrack_limit);
      result[primary] = outcome;
      if (outcome != FOUND) return;
      vector<pair<int, int>> cube = search.cube;
      lane_claims[lane].push_back(primary);
      int tries = 0;
      for (size_t k = at + 1; k < list.size() && tries < secondary_tries; k++) {
        int t = list[k];
        if (detected[t] || attempted[t]) continue;
        tries++;
        if (search.run(faults[targets[t]], base, secondary_limit, &cube) == FOUND) {
          cube = search.cube;
          lane_claims[lane].push_back(t);
        }
      }
      lane_cube[lane] = cube;
    });
    bool any = false;
    for (int lane = 0; lane < lanes; lane++)
      if (cursor[lane] < share[lane].size()) any = true;
    vector<Pattern> fresh;
    for (int lane = 0; lane < lanes; lane++) {
      if (lane_claims[lane].empty()) continue;
      Pattern pattern;
      pattern.free_values.assign(free_nets.size(), -1);
      pattern.load.assign(scan_flops.size(), -1);
      for (auto &literal : lane_cube[lane]) {
        auto a = free_index.find(literal.first);
        if (a != free_index.end()) pattern.free_values[a->second] = literal.second;
        else pattern.load[load_index.at(literal.first)] = literal.second;
      }
      for (auto &v : pattern.free_values)
        if (v < 0) v = random.next() & 1;
      for (auto &v : pattern.load)
        if (v < 0) v = random.next() & 1;
      fresh.push_back(pattern);
    }
    if (fresh.empty()) {
      if (!any) break;
      continue;
    }
    vector<int> pending, pending_index;
    for (size_t t = 0; t < targets.size(); t++)
      if (!detected[t]) pending.push_back(targets[t]), pending_index.push_back(t);
    vector<int> hit(pending.size(), -1);
    simulate_patterns(fresh, pending, hit, scratch);
    int base_index = patterns.size();
    for (auto &p : fresh) patterns.push_back(p);
    topoff_patterns += fresh.size();
    int found = 0;
    for (size_t k = 0; k < pending.size(); k++)
      if (hit[k] >= 0) {
        detected[pending_index[k]] = 1;
        first_detect[pending_index[k]] = base_index + hit[k];
        found++;
      }
    int missed = 0, claimed = 0;
    for (auto &claims : lane_claims)
      for (int t : claims) {
        claimed++;
        if (!detected[t]) missed++;
      }
    int open_targets = 0;
    for (size_t t = 0; t < targets.size(); t++) open_targets += !detected[t] && !attempted[t];
    printf("top-off: %d patterns, %d claimed, %d detected, %d claimed but missed, %d targets open\n",
             topoff_patterns, claimed, found, missed, open_targets);
    // a claimed but missed target is searched again as a primary
    for (auto &claims : lane_claims)
      for (size_t k = 1; k < claims.size(); k++)
        if (!detected[claims[k]]) attempted[claims[k]] = 0;
  }
  double topoff_seconds = now() - topoff_start;

  // COMPACTION
  // Reverse-order fault simulation drops every pattern that detects no
  // fault that a later pattern has not already detected.
  double compaction_start = now();
  vector<int> scan_detected;
  for (size_t t = 0; t < targets.size(); t++)
    if (detected[t]) scan_detected.push_back(targets[t]);
  vector<int> last_detect(scan_detected.size(), -1);
  simulate_patterns(patterns, scan_detected, last_detect, scratch, true);
  vector<char> keep(patterns.size(), 0);
  for (int p : last_detect)
    if (p >= 0) keep[p] = 1;
  keep[0] = 1;  // the reset pattern stays first
  vector<Pattern> compacted;
  for (size_t p = 0; p < patterns.size(); p++)
    if (keep[p]) compacted.push_back(patterns[p]);
  int before = patterns.size();
  patterns = compacted;
  vector<int> final_detect(targets.size(), -1);
  simulate_patterns(patterns, targets, final_detect, scratch);
  double compaction_seconds = now() - compaction_start;
  int lost_in_compaction = 0;
  for (size_t t = 0; t < targets.size(); t++) {
    Fault &fault = faults[targets[t]];
    if (final_detect[t] >= 0) {
      fault.fault_class = C_SCAN;
      fault.pattern = final_detect[t];
    } else if (detected[t]) {
      lost_in_compaction++;
    }
  }
  printf("compaction: %d patterns to %zu, %d detected faults lost\n", before, patterns.size(), lost_in_compaction);

  // SHIFT OF THE SCAN PATTERNS
  // A fault on the shift that the chain test misses (a flop's functional
  // input holding the same 0011 phase as its scan input, say) is simulated
  // over the slices of the first patterns (--shift-slices, 16 unless
  // given), as the replay runs them, and credited to the first pattern whose
  // slice it fails. A fault that the chain test sees only in unknown bits
  // (a flop that takes its functional input in shift, fed by an SRAM, say)
  // may show a known wrong bit once the loads have set that input.
  double slice_start = now();
  slice_patterns = &patterns;
  vector<int> shift_only;
  for (int r : shift_candidates)
    if (faults[r].fault_class == C_NONE) shift_only.push_back(r);
  int by_slices = 0;
  const int slice_count = min((int)patterns.size(), shift_slices);
  for (int index = 0; index < slice_count && !shift_only.empty(); index++) {
    slice_test(index, nullptr, true);
    vector<u64> hits((shift_only.size() + 63) / 64, 0), slice_unknown(hits.size(), 0);
    parallel_for(hits.size(), [&](int word, int) {
      Injection injection;
      injection.gate_inputs.assign(gates.size(), {});
      injection.gate_has.assign(gates.size(), 0);
      injection.net_has.assign(net_names.size(), 0);
      for (int b = 0; b < 64 && word * 64 + b < (int)shift_only.size(); b++) {
        const Fault &fault = faults[shift_only[word * 64 + b]];
        u64 mask = 1ULL << b, bits = fault.value ? mask : 0;
        if (fault.type == 1) {
          injection.gate_inputs[fault.gate].push_back({fault.input, {mask, bits}});
          injection.gate_has[fault.gate] = 1;
        } else {
          injection.nets.push_back({fault.net, {mask, bits}});
          injection.net_has[fault.net] = 1;
        }
      }
      hits[word] = slice_test(index, &injection, false);
      slice_unknown[word] = slice_possible & ~hits[word];
    });
    vector<int> left;
    for (size_t k = 0; k < shift_only.size(); k++)
      if (hits[k / 64] >> (k % 64) & 1) {
        faults[shift_only[k]].fault_class = C_SCAN;
        faults[shift_only[k]].pattern = index;
        by_slices++;
      } else {
        left.push_back(shift_only[k]);
        if (slice_unknown[k / 64] >> (k % 64) & 1) unknown_unload[shift_only[k]] = 1;
      }
    shift_only = left;
  }
  double slice_seconds = now() - slice_start;
  printf("shift of the scan patterns: %d faults credited over %d slices, %zu left, %.1f s\n", by_slices, slice_count,
         shift_only.size(), slice_seconds);

  // The possibly detected among them over the program from its start, as
  // the tester runs it, through the same patterns.
  double program_start = now();
  vector<int> possible_left;
  for (int r : shift_only)
    if (unknown_unload[r]) possible_left.push_back(r);
  int by_program = 0;
  if (!possible_left.empty()) {
    program_test(slice_count, nullptr, true);
    vector<vector<int>> firsts((possible_left.size() + 63) / 64);
    parallel_for(firsts.size(), [&](int word, int) {
      Injection injection;
      injection.gate_inputs.assign(gates.size(), {});
      injection.gate_has.assign(gates.size(), 0);
      injection.net_has.assign(net_names.size(), 0);
      for (int b = 0; b < 64 && word * 64 + b < (int)possible_left.size(); b++) {
        const Fault &fault = faults[possible_left[word * 64 + b]];
        u64 mask = 1ULL << b, bits = fault.value ? mask : 0;
        if (fault.type == 1) {
          injection.gate_inputs[fault.gate].push_back({fault.input, {mask, bits}});
          injection.gate_has[fault.gate] = 1;
        } else {
          injection.nets.push_back({fault.net, {mask, bits}});
          injection.net_has[fault.net] = 1;
        }
      }
      firsts[word] = program_test(slice_count, &injection, false);
    });
    for (size_t k = 0; k < possible_left.size(); k++) {
      int pattern = firsts[k / 64][k % 64];
      if (pattern < 0) continue;
      Fault &fault = faults[possible_left[k]];
      fault.fault_class = C_SCAN;
      fault.cause = K_PROGRAM;
      fault.pattern = pattern;
      by_program++;
    }
  }
  printf("program from its start: %d of %zu possibly detected faults credited over %d patterns, %.1f s\n",
         by_program, possible_left.size(), slice_count, now() - program_start);

  // UNDETECTED FAULTS
  // Redundant only where no test exists with test_mode, trst_n, scan_en and
  // rst_n free, the macros' and other flops' outputs set at will and the
  // macros' inputs observed. The rest is classed by the first single
  // relaxation of the test setup that gives a test.
  double proof_start = now();
  vector<int> undetected;
  for (size_t t = 0; t < targets.size(); t++)
    if (faults[targets[t]].fault_class == C_NONE) undetected.push_back(t);
  Config proof, tap, mux, sram_in, sram_out;
  make_config(proof, true, true, true, true, true, true);
  make_config(tap, false, true, false, false, false, true);
  make_config(mux, true, false, false, false, false, false);
  make_config(sram_in, false, false, false, false, true, false);
  make_config(sram_out, false, false, false, true, false, false);
  vector<uint8_t> proof_base = base_values(proof), tap_base = base_values(tap), mux_base = base_values(mux),
                  sram_in_base = base_values(sram_in), sram_out_base = base_values(sram_out);
  vector<vector<Search>> pools(5, vector<Search>(threads_wanted));
  const Config *configs[5] = {&proof, &tap, &mux, &sram_in, &sram_out};
  for (int c = 0; c < 5; c++)
    for (auto &s : pools[c]) s.init(*configs[c]);
  const vector<uint8_t> *bases[5] = {&proof_base, &tap_base, &mux_base, &sram_in_base, &sram_out_base};
  vector<int> verdict(undetected.size()), cause(undetected.size());
  int proof_limit = max(backtrack_limit * 10, 1000);
  parallel_for(undetected.size(), [&](int k, int thread) {
    int t = undetected[k];
    const Fault &fault = faults[targets[t]];
    if (result[t] == ABORTED || result[t] < 0) {
      verdict[k] = C_UNDETECTED;
      cause[k] = K_ABORTED;
      return;
    }
    Result proved = pools[0][thread].run(fault, proof_base, proof_limit);
    if (proved == UNTESTABLE) {
      verdict[k] = C_REDUNDANT;
      cause[k] = K_NONE;
      return;
    }
    verdict[k] = C_UNDETECTED;
    cause[k] = proved == ABORTED ? K_ABORTED : K_OTHER;
    static const int causes[4] = {K_TAP, K_TEST_MUX, K_SRAM_INPUT, K_SRAM_OUTPUT};
    for (int c = 1; c < 5 && proved == FOUND; c++)
      if (pools[c][thread].run(fault, *bases[c], backtrack_limit) == FOUND) {
        cause[k] = causes[c - 1];
        break;
      }
  });
  for (size_t k = 0; k < undetected.size(); k++) {
    Fault &fault = faults[targets[undetected[k]]];
    fault.fault_class = verdict[k];
    fault.cause = cause[k];
    // a shift-only fault that the chain test misses for the macros' unknowns
    if (fault.cause == K_OTHER && shift_cause[targets[undetected[k]]] == K_SRAM_OUTPUT) fault.cause = K_SRAM_OUTPUT;
    // a shift fault whose simulated unload differs in unknown bits alone
    // acts on the shift, whatever the capture search found (a part on the
    // tester unloads real bits there): possibly detected
    if (unknown_unload[targets[undetected[k]]]) {
      fault.fault_class = C_UNDETECTED;
      fault.cause = K_UNKNOWN;
    }
  }
  double proof_seconds = now() - proof_start;

  // every fault takes its representative's class
  for (auto &fault : faults)
    if (fault.representative != (int)(&fault - &faults[0])) {
      const Fault &r = faults[fault.representative];
      if (fault.type != 2 || fault.fault_class == C_NONE) {
        fault.fault_class = r.fault_class;
        fault.cause = r.cause;
        fault.pattern = r.pattern;
      }
    }
  for (auto &fault : faults)
    if (fault.fault_class == C_NONE) die("fault left without a class: " + fault.instance + " " + fault.pin);

  // GOOD RESPONSES
  vector<vector<uint8_t>> captured(patterns.size()), strobed(patterns.size());
  {
    vector<W> good(net_names.size());
    for (size_t first = 0; first < patterns.size(); first += 64) {
      int count = min((size_t)64, patterns.size() - first);
      set_word(good, patterns, first, count);
      for (int p = 0; p < count; p++) {
        auto &cap = captured[first + p];
        for (int f : scan_flops) {
          W w = good[flops[f].capture];
          cap.push_back(w.x >> p & 1 ? 2 : (w.v >> p & 1));
        }
        auto &out = strobed[first + p];
        for (int net : output_nets) {
          W w = good[net];
          out.push_back(patterns[first + p].reset_mode || (w.x >> p & 1) ? 2 : (w.v >> p & 1));
        }
      }
    }
  }

  // OUTPUT
  string path = out_dir + "/patterns.txt";
  FILE *file = fopen(path.c_str(), "w");
  if (!file) die("can't write " + path);
  fprintf(file, "patterns %zu free %zu scanned %zu outputs %zu\n", patterns.size(), free_nets.size(),
          scan_flops.size(), output_nets.size());
  fprintf(file, "free");
  for (auto &name : free_names) fprintf(file, " %s", name.c_str());
  fprintf(file, "\noutputs");
  for (auto &name : output_names) fprintf(file, " %s", name.c_str());
  fprintf(file, "\nscanned");
  for (int f : scan_flops) fprintf(file, " %d:%d", flops[f].chain, flops[f].position);
  fprintf(file, "\n");
  auto text = [](const vector<int8_t> &v) {
    string s;
    for (int8_t b : v) s += (char)('0' + b);
    return s;
  };
  auto text3 = [](const vector<uint8_t> &v) {
    string s;
    for (uint8_t b : v) s += b == 2 ? 'X' : (char)('0' + b);
    return s;
  };
  for (size_t p = 0; p < patterns.size(); p++)
    fprintf(file, "pattern %zu %s %s %s %s %s\n", p, patterns[p].reset_mode ? "reset" : "clock",
            text(patterns[p].free_values).c_str(), text(patterns[p].load).c_str(), text3(captured[p]).c_str(),
            text3(strobed[p]).c_str());
  fclose(file);

  path = out_dir + "/faults_all.txt";
  file = fopen(path.c_str(), "w");
  FILE *collapsed = fopen((out_dir + "/faults.txt").c_str(), "w");
  if (!file || !collapsed) die("can't write the fault lists");
  for (FILE *f : {file, collapsed}) fprintf(f, "# instance pin value class cause pattern\n");
  for (size_t i = 0; i < faults.size(); i++) {
    const Fault &fault = faults[i];
    string line = fault.instance + " " + fault.pin + " " + to_string(fault.value) + " " +
                  class_names[fault.fault_class] + " " + cause_names[fault.cause] + " " +
                  (fault.pattern >= 0 ? to_string(fault.pattern) : string("-")) + "\n";
    fputs(line.c_str(), file);
    if (fault.representative == (int)i) fputs(line.c_str(), collapsed);
  }
  fclose(file);
  fclose(collapsed);

  // SUMMARY
  map<int, int> by_class, by_cause;
  int scan_program = 0;
  for (auto &fault : faults) {
    by_class[fault.fault_class]++;
    if (fault.fault_class == C_UNDETECTED) by_cause[fault.cause]++;
    if (fault.fault_class == C_SCAN && fault.cause == K_PROGRAM) scan_program++;
  }
  path = out_dir + "/summary.txt";
  file = fopen(path.c_str(), "w");
  long all = faults.size();
  long hit = by_class[C_SCAN] + by_class[C_CHAIN];
  long proven = by_class[C_TIED] + by_class[C_UNUSED] + by_class[C_REDUNDANT];
  for (FILE *f : {stdout, file}) {
    fprintf(f, "faults %ld\n", all);
    for (int c = 1; c < 7; c++) fprintf(f, "class %s %d\n", class_names[c], by_class[c]);
    for (int c = 1; c < 8; c++) fprintf(f, "cause %s %d\n", cause_names[c], by_cause[c]);
    fprintf(f, "collapsed %zu\n", representatives.size());
    fprintf(f, "chain_unknown_unload %d\n", chain_unknown_unload);
    fprintf(f, "scan_program %d\n", scan_program);
    fprintf(f, "fault_coverage %.3f\n", 100.0 * hit / all);
    fprintf(f, "test_coverage %.3f\n", 100.0 * hit / (all - proven));
    fprintf(f, "patterns %zu random %d topoff %d\n", patterns.size(), kept_random, topoff_patterns);
    fprintf(f, "seconds chain %.1f random %.1f topoff %.1f compaction %.1f proofs %.1f total %.1f\n", chain_seconds,
            random_seconds, topoff_seconds, compaction_seconds, proof_seconds, now() - start);
    fprintf(f, "threads %d seed %llu backtracks %d shift_slices %d\n", threads_wanted, (unsigned long long)seed,
            backtrack_limit, shift_slices);
  }
  fclose(file);
  return 0;
}
