// Stuck-at pattern engine: reads the flat node model, simulates the chain test and the
// capture patterns, searches tests with PODEM and writes the table, fault list and coverage.

#include <algorithm>
#include <atomic>
#include <chrono>
#include <cinttypes>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <functional>
#include <map>
#include <memory>
#include <mutex>
#include <queue>
#include <random>
#include <sstream>
#include <string>
#include <thread>
#include <tuple>
#include <unordered_map>
#include <vector>

using std::string;
using std::vector;

enum Op : uint8_t {
  CONST0, CONST1, UNKNOWN, INPUT, BUF, NOT, AND, OR, XOR, STATE, LATCH, MEMOUT,
  GATEX, FREE
};

static void fail(const string& message) {
  fprintf(stderr, "engine: %s\n", message.c_str());
  exit(2);
}

// Three-valued words: bit i of zero says slot i can be 0, of one that it can be 1.
struct V {
  uint64_t zero, one;
};
static const uint64_t ALL = ~0ull;
static inline V v0() { return {ALL, 0}; }
static inline V v1() { return {0, ALL}; }
static inline V vx() { return {ALL, ALL}; }
static inline bool same(const V& a, const V& b) { return a.zero == b.zero && a.one == b.one; }

// Base model

struct Flop {
  int state, clock, capture, clear, chain, position;
  string cell, name;
  bool scan;
};

struct Latch {
  int state;
  string cell, name;
};

struct MemoryPin {
  string name;
  int node;
};

struct Memory {
  string cell, name;
  std::map<string, int> pins, outputs;
};

struct Site {
  int node;
  string kind, name;
};

struct Port {
  int node;
  string name, group, role;
  int value = -1;
  int index = -1;
};

struct Chain {
  int index, length;
  string scan_in, scan_out;
  vector<int> flops;  // flop indices from scan_in
};

struct Model {
  vector<uint8_t> op;
  vector<int> fanin_start, fanins;
  vector<int> fanout_start, fanouts;
  vector<Port> inputs, outputs;
  vector<Site> sites;
  vector<Flop> flops;
  vector<Latch> latches;
  vector<Memory> memories;
  vector<Chain> chains;
  vector<std::pair<string, int>> physical;
  long cells = 0;
  vector<int> order;            // combinational evaluation order
  vector<int> node_flop;        // state node -> flop
  vector<int> node_latch;
  vector<int> node_memory_out;  // memout node -> memory index
  int node_count() const { return (int)op.size(); }
};

static vector<string> split(const string& line) {
  vector<string> words;
  std::istringstream stream(line);
  string word;
  while (stream >> word) words.push_back(word);
  return words;
}

static Model read_model(const string& path) {
  std::ifstream in(path);
  if (!in) fail("can't read " + path);
  Model model;
  string line;
  std::getline(in, line);
  if (line != "model 1") fail("not a model file: " + path);
  std::getline(in, line);
  auto words = split(line);
  if (words.size() != 2 || words[0] != "nodes") fail("model: no node count");
  int count = std::stoi(words[1]);
  vector<vector<int>> fanin_lists(count);
  model.op.resize(count);
  for (int index = 0; index < count; index++) {
    if (!std::getline(in, line)) fail("model: short node list");
    words = split(line);
    model.op[index] = (uint8_t)std::stoi(words[0]);
    for (size_t k = 1; k < words.size(); k++) fanin_lists[index].push_back(std::stoi(words[k]));
  }
  Memory* memory = nullptr;
  bool ended = false;
  while (std::getline(in, line)) {
    words = split(line);
    if (words.empty()) continue;
    const string& key = words[0];
    if (key == "input" || key == "output") {
      Port port;
      port.node = std::stoi(words[1]);
      port.name = words[2];
      port.group = words[3];
      port.role = words[4];
      if (words.size() > 5) port.value = std::stoi(words[5]);
      if (port.role == "scan_in" || port.role == "scan_out") port.index = port.value;
      (key == "input" ? model.inputs : model.outputs).push_back(port);
    } else if (key == "site") {
      model.sites.push_back({std::stoi(words[1]), words[2], words[3]});
    } else if (key == "flop") {
      Flop flop;
      flop.state = std::stoi(words[1]);
      flop.clock = std::stoi(words[2]);
      flop.capture = std::stoi(words[3]);
      flop.clear = std::stoi(words[4]);
      flop.chain = std::stoi(words[5]);
      flop.position = std::stoi(words[6]);
      flop.cell = words[7];
      flop.name = words[8];
      flop.scan = flop.chain >= 0;
      model.flops.push_back(flop);
    } else if (key == "latch") {
      model.latches.push_back({std::stoi(words[1]), words[2], words[3]});
    } else if (key == "memory") {
      model.memories.push_back(Memory());
      memory = &model.memories.back();
      memory->cell = words[1];
      memory->name = words[2];
    } else if (key == "mpin") {
      memory->pins[words[1]] = std::stoi(words[2]);
    } else if (key == "mout") {
      memory->outputs[words[1]] = std::stoi(words[2]);
    } else if (key == "chain") {
      Chain chain;
      chain.index = std::stoi(words[1]);
      chain.length = std::stoi(words[2]);
      chain.scan_in = words[3];
      chain.scan_out = words[4];
      model.chains.push_back(chain);
    } else if (key == "physical") {
      model.physical.push_back({words[1], std::stoi(words[2])});
    } else if (key == "cells") {
      model.cells = std::stol(words[1]);
    } else if (key == "end") {
      ended = true;
    } else {
      fail("model: unread line: " + line);
    }
  }
  if (!ended) fail("model: no end line");

  // renumber the nodes in evaluation order, so that a pass walks memory forward
  {
    vector<int> pending(count), ready, position(count, -1);
    vector<vector<int>> users(count);
    for (int index = 0; index < count; index++) {
      pending[index] = (int)fanin_lists[index].size();
      for (int fanin : fanin_lists[index]) users[fanin].push_back(index);
      if (pending[index] == 0) ready.push_back(index);
    }
    for (size_t head = 0; head < ready.size(); head++) {
      int node = ready[head];
      position[node] = (int)head;
      for (int user : users[node])
        if (--pending[user] == 0) ready.push_back(user);
    }
    if ((int)ready.size() != count) fail("model: combinational loop");
    vector<vector<int>> lists(count);
    vector<uint8_t> ops(count);
    for (int index = 0; index < count; index++) {
      ops[position[index]] = model.op[index];
      for (int fanin : fanin_lists[index]) lists[position[index]].push_back(position[fanin]);
    }
    fanin_lists.swap(lists);
    model.op.swap(ops);
    for (auto* ports : {&model.inputs, &model.outputs})
      for (auto& port : *ports) port.node = position[port.node];
    for (auto& site : model.sites) site.node = position[site.node];
    for (auto& flop : model.flops) {
      flop.state = position[flop.state];
      flop.clock = position[flop.clock];
      flop.capture = position[flop.capture];
      flop.clear = position[flop.clear];
    }
    for (auto& latch : model.latches) latch.state = position[latch.state];
    for (auto& memory : model.memories) {
      for (auto& pin : memory.pins) pin.second = position[pin.second];
      for (auto& output : memory.outputs) output.second = position[output.second];
    }
  }

  model.fanin_start.assign(count + 1, 0);
  for (int index = 0; index < count; index++) model.fanin_start[index + 1] = model.fanin_start[index] + (int)fanin_lists[index].size();
  model.fanins.reserve(model.fanin_start[count]);
  for (auto& list : fanin_lists) model.fanins.insert(model.fanins.end(), list.begin(), list.end());

  vector<int> fanout_count(count + 1, 0);
  for (int fanin : model.fanins) fanout_count[fanin + 1]++;
  model.fanout_start.assign(count + 1, 0);
  for (int index = 0; index < count; index++) model.fanout_start[index + 1] = model.fanout_start[index] + fanout_count[index + 1];
  model.fanouts.assign(model.fanins.size(), 0);
  vector<int> fill(model.fanout_start.begin(), model.fanout_start.end() - 1);
  for (int index = 0; index < count; index++)
    for (int k = model.fanin_start[index]; k < model.fanin_start[index + 1]; k++) model.fanouts[fill[model.fanins[k]]++] = index;

  // combinational order: state, inputs and memory outputs are sources
  vector<int> pending(count);
  vector<int> ready;
  for (int index = 0; index < count; index++) {
    pending[index] = model.fanin_start[index + 1] - model.fanin_start[index];
    if (pending[index] == 0) ready.push_back(index);
  }
  for (size_t head = 0; head < ready.size(); head++) {
    int node = ready[head];
    model.order.push_back(node);
    for (int k = model.fanout_start[node]; k < model.fanout_start[node + 1]; k++)
      if (--pending[model.fanouts[k]] == 0) ready.push_back(model.fanouts[k]);
  }
  if ((int)model.order.size() != count) fail("model: combinational loop");

  model.node_flop.assign(count, -1);
  model.node_latch.assign(count, -1);
  model.node_memory_out.assign(count, -1);
  for (size_t k = 0; k < model.flops.size(); k++) model.node_flop[model.flops[k].state] = (int)k;
  for (size_t k = 0; k < model.latches.size(); k++) model.node_latch[model.latches[k].state] = (int)k;
  for (size_t k = 0; k < model.memories.size(); k++)
    for (auto& output : model.memories[k].outputs) model.node_memory_out[output.second] = (int)k;

  std::sort(model.chains.begin(), model.chains.end(), [](const Chain& a, const Chain& b) { return a.index < b.index; });
  for (auto& chain : model.chains) chain.flops.assign(chain.length, -1);
  for (size_t k = 0; k < model.flops.size(); k++) {
    auto& flop = model.flops[k];
    if (!flop.scan) continue;
    if (flop.chain >= (int)model.chains.size() || flop.position >= model.chains[flop.chain].length) fail("model: chain position");
    model.chains[flop.chain].flops[flop.position] = (int)k;
  }
  for (auto& chain : model.chains)
    for (int flop : chain.flops)
      if (flop < 0) fail("model: chain with a gap");
  return model;
}

// Evaluation of one node from fanin values

static inline V eval_node(uint8_t op, const int* fanin, int count, const V* values, const V& previous) {
  V r;
  switch (op) {
    case CONST0: return v0();
    case CONST1: return v1();
    case UNKNOWN: return vx();
    case BUF: return values[fanin[0]];
    case NOT: return {values[fanin[0]].one, values[fanin[0]].zero};
    case AND:
      r = values[fanin[0]];
      for (int k = 1; k < count; k++) {
        r.one &= values[fanin[k]].one;
        r.zero |= values[fanin[k]].zero;
      }
      return r;
    case OR:
      r = values[fanin[0]];
      for (int k = 1; k < count; k++) {
        r.one |= values[fanin[k]].one;
        r.zero &= values[fanin[k]].zero;
      }
      return r;
    case XOR: {
      const V& a = values[fanin[0]];
      const V& b = values[fanin[1]];
      return {(a.zero & b.zero) | (a.one & b.one), (a.one & b.zero) | (a.zero & b.one)};
    }
    case GATEX: {
      const V& c = values[fanin[0]];
      const V& d = values[fanin[1]];
      uint64_t open = c.one & ~c.zero;
      return {d.zero | ~open, d.one | ~open};
    }
    case LATCH: {
      const V& enable = values[fanin[0]];
      const V& data = values[fanin[1]];
      const V& clear = values[fanin[2]];
      const V& hold = count > 3 ? values[fanin[3]] : previous;
      uint64_t on = enable.one & ~enable.zero, off = enable.zero & ~enable.one, unknown = enable.zero & enable.one;
      r.zero = (on & data.zero) | (off & hold.zero) | (unknown & (data.zero | hold.zero));
      r.one = (on & data.one) | (off & hold.one) | (unknown & (data.one | hold.one));
      uint64_t cleared = clear.one & ~clear.zero;
      r.one &= ~cleared;
      r.zero |= clear.one;
      return r;
    }
    default: return previous;
  }
}

// Test-mode constants and clocking

struct Constants {
  vector<V> value;           // tester constants only, everything else X
  vector<V> capture_low;     // capture mode, clock low
  vector<V> shift_low;       // shift mode, clock low
  vector<int8_t> fires;      // per flop: 1 fires on a capture pulse, 0 never, -1 unknown
  vector<char> clock_cone;   // nodes that feed a clock pin of a flop, latch enable or memory clock
};

static V input_value(const Port& port, int mode, int clock, const string& active_reset) {
  // mode 0: tester constants only; 1: capture; 2: shift
  if (port.role == "constant") return port.value ? v1() : v0();
  if (mode == 0) return vx();
  if (port.role == "clock") return clock ? v1() : v0();
  if (port.role == "scan_enable") return (mode == 2 ? port.value : !port.value) ? v1() : v0();
  if (port.role == "reset") {
    bool active = port.name == active_reset;
    return (active ? port.value : !port.value) ? v1() : v0();
  }
  if (port.role == "scan_in") return mode == 1 ? v0() : vx();
  return vx();
}

static void evaluate_all(const Model& model, vector<V>& value, const vector<V>& state) {
  for (int node : model.order) {
    uint8_t op = model.op[node];
    if (op == INPUT) continue;
    if (op == STATE || op == MEMOUT) {
      value[node] = state[node];
      continue;
    }
    int start = model.fanin_start[node];
    value[node] = eval_node(op, &model.fanins[start], model.fanin_start[node + 1] - start, value.data(), state[node]);
  }
}

static Constants find_constants(const Model& model) {
  Constants constants;
  int count = model.node_count();
  vector<V> state(count, vx());
  for (int mode : {0, 2, 1}) {
    vector<V> value(count, vx());
    std::fill(state.begin(), state.end(), vx());
    for (auto& port : model.inputs) value[port.node] = input_value(port, mode, 0, "");
    // flops held in reset settle to 0, latches follow their data while open
    for (int round = 0; round < 4; round++) {
      evaluate_all(model, value, state);
      bool changed = false;
      for (auto& flop : model.flops) {
        const V& clear = value[flop.clear];
        if (clear.one && !clear.zero && !same(state[flop.state], v0())) {
          state[flop.state] = v0();
          changed = true;
        }
      }
      for (auto& latch : model.latches)
        if (!same(state[latch.state], value[latch.state])) {
          state[latch.state] = value[latch.state];
          changed = true;
        }
      if (!changed) break;
    }
    if (mode == 0) {
      constants.value = value;
    } else if (mode == 2) {
      constants.shift_low = value;
    } else {
      constants.capture_low = value;
      vector<V> high = value;
      for (auto& port : model.inputs)
        if (port.role == "clock") high[port.node] = v1();
      vector<V> latch_state = state;
      for (auto& latch : model.latches) latch_state[latch.state] = value[latch.state];
      evaluate_all(model, high, latch_state);
      constants.fires.resize(model.flops.size());
      for (size_t k = 0; k < model.flops.size(); k++) {
        const V& low_clock = value[model.flops[k].clock];
        const V& high_clock = high[model.flops[k].clock];
        bool rise = (low_clock.zero && !low_clock.one) && (high_clock.one && !high_clock.zero);
        bool never = (low_clock.one && !low_clock.zero) || (high_clock.zero && !high_clock.one) ||
                     (same(low_clock, high_clock) && !(low_clock.zero && low_clock.one));
        constants.fires[k] = rise ? 1 : (never ? 0 : -1);
      }
    }
  }

  // clock cone: fanin of clock pins, latch enables and memory clocks
  constants.clock_cone.assign(count, 0);
  vector<int> stack;
  auto mark = [&](int node) {
    if (!constants.clock_cone[node]) {
      constants.clock_cone[node] = 1;
      stack.push_back(node);
    }
  };
  for (auto& flop : model.flops) mark(flop.clock);
  for (auto& latch : model.latches) mark(model.fanins[model.fanin_start[latch.state]]);
  for (auto& memory : model.memories)
    for (auto& pin : memory.pins)
      if (pin.first.find("CLK") != string::npos) mark(pin.second);
  while (!stack.empty()) {
    int node = stack.back();
    stack.pop_back();
    if (model.op[node] == STATE || model.op[node] == MEMOUT) continue;
    for (int k = model.fanin_start[node]; k < model.fanin_start[node + 1]; k++) mark(model.fanins[k]);
  }
  return constants;
}

// Scenario graphs: the capture cycles unrolled into one combinational graph

struct Graph {
  vector<uint8_t> op;
  vector<int> fanin_start, fanins, fanout_start, fanouts;
  vector<int> level, order;
  vector<int> free_var;         // node -> variable or -1
  vector<int> variable_node;    // variable -> node
  int scan_variables = 0;       // variables 0..n-1 are the scan flops in chain order
  vector<int> observe;          // node per observation point
  vector<int> observe_flop;     // flop index, or -1 for an extra point
  vector<int> observe_base;     // base node behind each observation point
  vector<int> observe_index;    // node -> observation index or -1
  vector<vector<int>> site_nodes;
  vector<int> origin;           // graph node -> base node
  vector<int> extra_port;       // variable or observation -> input/output port index, for relaxed graphs
  vector<int> distance;         // levels to the nearest observation point
  vector<int> cc0, cc1;         // controllability
  vector<V> static_value;       // all free variables X
  int frames = 1;
  string name;
  int node_count() const { return (int)op.size(); }
};

struct GraphBuilder {
  vector<uint8_t> op;
  vector<vector<int>> fanins;
  vector<int> origin;
  int add(uint8_t kind, vector<int> inputs, int base) {
    op.push_back(kind);
    fanins.push_back(std::move(inputs));
    origin.push_back(base);
    return (int)op.size() - 1;
  }
};

enum Relax { STRICT = 0, RELAX_INTERNAL = 1, RELAX_ALL = 2 };

static void finish_graph(Graph& graph, GraphBuilder& builder) {
  int count = (int)builder.op.size();
  graph.op = builder.op;
  graph.origin = builder.origin;
  graph.fanin_start.assign(count + 1, 0);
  for (int node = 0; node < count; node++) graph.fanin_start[node + 1] = graph.fanin_start[node] + (int)builder.fanins[node].size();
  graph.fanins.clear();
  for (auto& list : builder.fanins) graph.fanins.insert(graph.fanins.end(), list.begin(), list.end());
  vector<int> fanout_count(count + 1, 0);
  for (int fanin : graph.fanins) fanout_count[fanin + 1]++;
  graph.fanout_start.assign(count + 1, 0);
  for (int node = 0; node < count; node++) graph.fanout_start[node + 1] = graph.fanout_start[node] + fanout_count[node + 1];
  graph.fanouts.assign(graph.fanins.size(), 0);
  vector<int> fill(graph.fanout_start.begin(), graph.fanout_start.end() - 1);
  for (int node = 0; node < count; node++)
    for (int k = graph.fanin_start[node]; k < graph.fanin_start[node + 1]; k++) graph.fanouts[fill[graph.fanins[k]]++] = node;
  // nodes are created after their fanins, so index order is topological
  graph.level.assign(count, 0);
  graph.order.resize(count);
  for (int node = 0; node < count; node++) {
    graph.order[node] = node;
    int level = 0;
    for (int k = graph.fanin_start[node]; k < graph.fanin_start[node + 1]; k++) level = std::max(level, graph.level[graph.fanins[k]] + 1);
    graph.level[node] = level;
  }
  graph.observe_index.assign(count, -1);
  for (size_t k = 0; k < graph.observe.size(); k++) graph.observe_index[graph.observe[k]] = (int)k;

  // distance to observation
  const int far = 1 << 29;
  graph.distance.assign(count, far);
  for (int node : graph.observe) graph.distance[node] = 0;
  for (int node = count - 1; node >= 0; node--) {
    if (graph.distance[node] == far) continue;
    for (int k = graph.fanin_start[node]; k < graph.fanin_start[node + 1]; k++) {
      int fanin = graph.fanins[k];
      graph.distance[fanin] = std::min(graph.distance[fanin], graph.distance[node] + 1);
    }
  }

  // SCOAP-like controllability
  const int hard = 1 << 20;
  graph.cc0.assign(count, hard);
  graph.cc1.assign(count, hard);
  for (int node = 0; node < count; node++) {
    int start = graph.fanin_start[node], end = graph.fanin_start[node + 1];
    auto c0 = [&](int k) { return graph.cc0[graph.fanins[k]]; };
    auto c1 = [&](int k) { return graph.cc1[graph.fanins[k]]; };
    switch (graph.op[node]) {
      case CONST0: graph.cc0[node] = 0; break;
      case CONST1: graph.cc1[node] = 0; break;
      case FREE: graph.cc0[node] = graph.cc1[node] = 1; break;
      case BUF: graph.cc0[node] = c0(start); graph.cc1[node] = c1(start); break;
      case NOT: graph.cc0[node] = c1(start); graph.cc1[node] = c0(start); break;
      case AND: {
        int sum = 0, least = hard;
        for (int k = start; k < end; k++) { sum = std::min(hard, sum + c1(k)); least = std::min(least, c0(k)); }
        graph.cc1[node] = std::min(hard, sum + 1);
        graph.cc0[node] = std::min(hard, least + 1);
        break;
      }
      case OR: {
        int sum = 0, least = hard;
        for (int k = start; k < end; k++) { sum = std::min(hard, sum + c0(k)); least = std::min(least, c1(k)); }
        graph.cc0[node] = std::min(hard, sum + 1);
        graph.cc1[node] = std::min(hard, least + 1);
        break;
      }
      case XOR: {
        int a0 = c0(start), a1 = c1(start), b0 = c0(start + 1), b1 = c1(start + 1);
        graph.cc0[node] = std::min(hard, std::min(a0 + b0, a1 + b1) + 1);
        graph.cc1[node] = std::min(hard, std::min(a0 + b1, a1 + b0) + 1);
        break;
      }
      case GATEX:
        graph.cc0[node] = std::min(hard, c1(start) + c0(start + 1) + 1);
        graph.cc1[node] = std::min(hard, c1(start) + c1(start + 1) + 1);
        break;
      case LATCH:
        graph.cc0[node] = std::min(hard, c0(start + 1) + 1);
        graph.cc1[node] = std::min(hard, c1(start + 1) + c0(start + 2) + 1);
        break;
      default: break;
    }
  }

  // values with every variable X
  graph.static_value.assign(count, vx());
  for (int node = 0; node < count; node++) {
    int start = graph.fanin_start[node];
    if (graph.op[node] == FREE) continue;
    graph.static_value[node] = eval_node(graph.op[node], &graph.fanins[start], graph.fanin_start[node + 1] - start,
                                         graph.static_value.data(), vx());
  }
}

// kind: "single" (frames pulses), "reset" (the named reset port active, no clock)
static Graph build_graph(const Model& model, const Constants& constants, const string& kind, int frames,
                         const string& reset_port, Relax relax) {
  Graph graph;
  graph.frames = frames;
  graph.name = kind + std::to_string(frames) + (relax == STRICT ? "" : relax == RELAX_INTERNAL ? "i" : "a");
  GraphBuilder builder;
  int count = model.node_count();
  int zero = builder.add(CONST0, {}, -1);
  int one = builder.add(CONST1, {}, -1);
  int unknown = builder.add(UNKNOWN, {}, -1);
  vector<int> scan_variable(model.flops.size(), -1);
  int variables = 0;
  for (auto& chain : model.chains)
    for (int flop : chain.flops) scan_variable[flop] = variables++;
  graph.scan_variables = variables;
  graph.variable_node.assign(variables, -1);

  auto new_variable = [&](int base, int port) {
    int node = builder.add(FREE, {}, base);
    graph.variable_node.push_back(node);
    graph.extra_port.resize(graph.variable_node.size(), -1);
    graph.extra_port.back() = port;
    return node;
  };
  graph.extra_port.assign(variables, -1);

  vector<int> port_of_input(count, -1);
  for (size_t k = 0; k < model.inputs.size(); k++) port_of_input[model.inputs[k].node] = (int)k;

  vector<vector<int>> map(frames + 1, vector<int>(count, -1));
  for (int frame = 1; frame <= frames; frame++) {
    auto& here = map[frame];
    // memory read data of this frame: the read at the previous pulse of a word written the pulse before
    std::unordered_map<int, int> memory_value;
    if (frame >= 3 && kind == "single") {
      auto& write = map[frame - 2];
      auto& read = map[frame - 1];
      for (auto& memory : model.memories) {
        auto pin = [&](const vector<int>& at, const string& port, const string& name) -> int {
          auto found = memory.pins.find(port + "_" + name);
          if (found == memory.pins.end()) fail("memory " + memory.name + " has no pin " + port + "_" + name);
          return at[found->second];
        };
        auto effective = [&](const vector<int>& at, const string& port, const string& name) -> int {
          int bist = pin(at, port, "BIST_EN");
          int functional = pin(at, port, name);
          int test = pin(at, port, "BIST_" + name);
          int not_bist = builder.add(NOT, {bist}, -1);
          return builder.add(OR, {builder.add(AND, {not_bist, functional}, -1), builder.add(AND, {bist, test}, -1)}, -1);
        };
        vector<string> ports;
        if (memory.pins.count("A_MEN")) ports.push_back("A");
        if (memory.pins.count("B_MEN")) ports.push_back("B");
        int address_bits = 0;
        while (memory.pins.count("A_ADDR[" + std::to_string(address_bits) + "]")) address_bits++;
        std::map<string, int> writes_at_write, writes_at_read, reads;
        std::map<string, vector<int>> address_write, address_read;
        for (auto& port : ports) {
          writes_at_write[port] = builder.add(AND, {effective(write, port, "MEN"), effective(write, port, "WEN")}, -1);
          writes_at_read[port] = builder.add(AND, {effective(read, port, "MEN"), effective(read, port, "WEN")}, -1);
          reads[port] = builder.add(AND, {effective(read, port, "MEN"), effective(read, port, "REN")}, -1);
          for (int bit = 0; bit < address_bits; bit++) {
            string name = "ADDR[" + std::to_string(bit) + "]";
            address_write[port].push_back(effective(write, port, name));
            address_read[port].push_back(effective(read, port, name));
          }
        }
        vector<int> no_write_at_read;
        for (auto& port : ports) no_write_at_read.push_back(builder.add(NOT, {writes_at_read[port]}, -1));
        for (auto& reader : ports) {
          // condition per writer, without the bit mask
          std::map<string, int> condition;
          for (auto& writer : ports) {
            vector<int> terms = {writes_at_write[writer], reads[reader]};
            terms.insert(terms.end(), no_write_at_read.begin(), no_write_at_read.end());
            for (auto& other : ports)
              if (other != writer) terms.push_back(builder.add(NOT, {writes_at_write[other]}, -1));
            for (int bit = 0; bit < address_bits; bit++) {
              int differ = builder.add(XOR, {address_write[writer][bit], address_read[reader][bit]}, -1);
              terms.push_back(builder.add(NOT, {differ}, -1));
            }
            condition[writer] = builder.add(AND, terms, -1);
          }
          for (auto& output : memory.outputs) {
            if (output.first.compare(0, reader.size() + 1, reader + "_") != 0) continue;
            string bit = output.first.substr(output.first.find('['));
            int result = unknown;
            for (auto writer = ports.rbegin(); writer != ports.rend(); ++writer) {
              int mask = effective(write, *writer, "BM" + bit);
              int data = effective(write, *writer, "DIN" + bit);
              int open = builder.add(AND, {condition[*writer], mask}, -1);
              int value = builder.add(GATEX, {open, data}, -1);
              if (result == unknown) {
                result = value;
              } else {
                int not_open = builder.add(NOT, {open}, -1);
                result = builder.add(OR, {builder.add(AND, {open, value}, -1), builder.add(AND, {not_open, result}, -1)}, -1);
              }
            }
            memory_value[output.second] = result;
          }
        }
      }
    }

    for (int node : model.order) {
      uint8_t op = model.op[node];
      int start = model.fanin_start[node], end = model.fanin_start[node + 1];
      if (op == INPUT) {
        const Port& port = model.inputs[port_of_input[node]];
        V value = input_value(port, 1, 0, kind == "reset" ? reset_port : "");
        if (port.role == "xinput") {
          if (relax == RELAX_ALL && frame == 1) {
            here[node] = new_variable(node, port_of_input[node]);
          } else if (relax == RELAX_ALL) {
            here[node] = map[1][node];
          } else {
            here[node] = unknown;
          }
        } else {
          here[node] = builder.add(INPUT, {same(value, v1()) ? one : same(value, v0()) ? zero : unknown}, node);
          builder.op.back() = BUF;
        }
        continue;
      }
      if (op == STATE) {
        int flop = model.node_flop[node];
        if (frame == 1) {
          if (model.flops[flop].scan) {
            int node_here = builder.add(FREE, {}, node);
            graph.variable_node[scan_variable[flop]] = node_here;
            here[node] = node_here;
          } else if (same(constants.value[node], v0()) || same(constants.value[node], v1())) {
            here[node] = same(constants.value[node], v1()) ? one : zero;
          } else if (relax != STRICT) {
            here[node] = new_variable(node, -1);
          } else {
            here[node] = unknown;
          }
        } else {
          int fires = constants.fires[flop];
          int captured = map[frame - 1][model.flops[flop].capture];
          int held = map[frame - 1][node];
          if (fires == 1) here[node] = captured;
          else if (fires == 0) here[node] = held;
          else here[node] = unknown;
        }
        continue;
      }
      if (op == MEMOUT) {
        auto found = memory_value.find(node);
        if (found != memory_value.end()) here[node] = builder.add(BUF, {found->second}, node);
        else if (relax != STRICT && frame == 1) here[node] = new_variable(node, -1);
        else here[node] = unknown;
        continue;
      }
      vector<int> inputs;
      for (int k = start; k < end; k++) inputs.push_back(here[model.fanins[k]]);
      if (op == LATCH) inputs.push_back(frame == 1 ? unknown : map[frame - 1][node]);
      if (op == CONST0) { here[node] = zero; continue; }
      if (op == CONST1) { here[node] = one; continue; }
      if (op == UNKNOWN) { here[node] = unknown; continue; }
      here[node] = builder.add(op, inputs, node);
    }
  }

  // observation points
  auto& last = map[frames];
  for (auto& chain : model.chains)
    for (int flop : chain.flops) {
      const Flop& f = model.flops[flop];
      int node;
      if (kind == "reset") {
        int not_clear = builder.add(NOT, {last[f.clear]}, -1);
        node = builder.add(AND, {not_clear, last[f.state]}, -1);
      } else {
        int fires = constants.fires[flop];
        node = fires == 1 ? last[f.capture] : fires == 0 ? last[f.state] : unknown;
        node = builder.add(BUF, {node}, -1);
      }
      graph.observe.push_back(node);
      graph.observe_flop.push_back(flop);
      graph.observe_base.push_back(f.capture);
    }
  if (relax != STRICT) {
    for (int frame = 1; frame <= frames; frame++) {
      for (auto& memory : model.memories)
        for (auto& pin : memory.pins) {
          if (pin.first.find("CLK") != string::npos) continue;
          graph.observe.push_back(builder.add(BUF, {map[frame][pin.second]}, -1));
          graph.observe_flop.push_back(-1);
          graph.observe_base.push_back(pin.second);
        }
      for (auto& flop : model.flops)
        if (!flop.scan) {
          graph.observe.push_back(builder.add(BUF, {map[frame][flop.capture]}, -1));
          graph.observe_flop.push_back(-1);
          graph.observe_base.push_back(flop.capture);
        }
      if (relax == RELAX_ALL)
        for (size_t k = 0; k < model.outputs.size(); k++)
          if (model.outputs[k].role == "functional") {
            graph.observe.push_back(builder.add(BUF, {map[frame][model.outputs[k].node]}, -1));
            graph.observe_flop.push_back(-(int)k - 2);
            graph.observe_base.push_back(model.outputs[k].node);
          }
    }
  }

  graph.site_nodes.resize(model.sites.size());
  for (size_t k = 0; k < model.sites.size(); k++) {
    int base = model.sites[k].node;
    for (int frame = 1; frame <= frames; frame++) {
      int node = map[frame][base];
      if (node >= 0 && node != zero && node != one && node != unknown && builder.origin[node] == base)
        graph.site_nodes[k].push_back(node);
    }
  }

  graph.free_var.assign(builder.op.size(), -1);
  for (size_t variable = 0; variable < graph.variable_node.size(); variable++)
    if (graph.variable_node[variable] >= 0) graph.free_var[graph.variable_node[variable]] = (int)variable;
  finish_graph(graph, builder);
  return graph;
}

// Patterns and fault simulation on a graph

struct Pattern {
  string kind;          // chain, single, reset, multi
  int captures = 0;
  string reset_port;
  vector<uint8_t> load; // per scan variable: 0, 1
};

struct Fault {
  int site;
  int stuck;
  string cls = "ND";
  string detail;
  int pattern = -1;
  bool clockish = false;
  bool possible = false;
  int possible_pattern = -1;
  bool chain_possible = false;
  bool by_chain = false;
  bool shift_logic = false;
};

static void good_simulate(const Graph& graph, const vector<const Pattern*>& block, vector<V>& value) {
  value = graph.static_value;
  for (int variable = 0; variable < graph.scan_variables; variable++) {
    V v = {0, 0};
    for (size_t slot = 0; slot < block.size(); slot++) {
      if (block[slot]->load[variable]) v.one |= 1ull << slot;
      else v.zero |= 1ull << slot;
    }
    for (size_t slot = block.size(); slot < 64; slot++) v.zero |= 1ull << slot;
    value[graph.variable_node[variable]] = v;
  }
  for (int node = 0; node < graph.node_count(); node++) {
    if (graph.op[node] == FREE) continue;
    int start = graph.fanin_start[node];
    value[node] = eval_node(graph.op[node], &graph.fanins[start], graph.fanin_start[node + 1] - start, value.data(), vx());
  }
}

struct Scratch {
  vector<V> value;
  vector<int> stamp;
  vector<int> queued;
  int current = 0;
  vector<vector<int>> buckets;
  vector<int> site_mark;
  void prepare(int count, int levels) {
    if ((int)value.size() != count) {
      value.assign(count, vx());
      stamp.assign(count, 0);
      queued.assign(count, 0);
      site_mark.assign(count, -1);
      current = 0;
    }
    if ((int)buckets.size() < levels + 1) buckets.resize(levels + 1);
  }
};

// Returns detected and possibly detected slots.
static std::pair<uint64_t, uint64_t> fault_simulate(const Graph& graph, const vector<V>& good, const Fault& fault,
                                                    uint64_t valid, Scratch& scratch, int max_level) {
  const auto& nodes = graph.site_nodes[fault.site];
  if (nodes.empty()) return {0, 0};
  scratch.current++;
  int current = scratch.current;
  V stuck = fault.stuck ? v1() : v0();
  int lowest = max_level + 1, highest = -1;
  for (int node : nodes) {
    scratch.site_mark[node] = current;
    if (!same(good[node], stuck)) {
      if (scratch.queued[node] != current) {
        scratch.queued[node] = current;
        int level = graph.level[node];
        scratch.buckets[level].push_back(node);
        lowest = std::min(lowest, level);
        highest = std::max(highest, level);
      }
    }
  }
  uint64_t detected = 0, possible = 0;
  for (int level = lowest; level <= highest; level++) {
    auto& bucket = scratch.buckets[level];
    for (size_t k = 0; k < bucket.size(); k++) {
      int node = bucket[k];
      V result;
      if (scratch.site_mark[node] == current) {
        result = stuck;
      } else {
        int start = graph.fanin_start[node], end = graph.fanin_start[node + 1];
        V inputs[8];
        const V* source;
        vector<V> wide;
        int count = end - start;
        V* buffer = inputs;
        if (count > 8) {
          wide.resize(count);
          buffer = wide.data();
        }
        for (int j = 0; j < count; j++) {
          int fanin = graph.fanins[start + j];
          buffer[j] = scratch.stamp[fanin] == current ? scratch.value[fanin] : good[fanin];
        }
        static thread_local vector<int> local_index;
        if ((int)local_index.size() < count) {
          local_index.resize(count);
          for (int j = 0; j < count; j++) local_index[j] = j;
        }
        source = buffer;
        result = eval_node(graph.op[node], local_index.data(), count, source, vx());
      }
      if (same(result, good[node])) continue;
      scratch.value[node] = result;
      scratch.stamp[node] = current;
      int observed = graph.observe_index[node];
      if (observed >= 0) {
        const V& g = good[node];
        uint64_t good_known = g.zero ^ g.one;
        uint64_t faulty_known = result.zero ^ result.one;
        uint64_t differ = (g.one & result.zero & ~result.one) | (g.zero & ~g.one & result.one & ~result.zero);
        detected |= good_known & faulty_known & differ & valid;
        possible |= good_known & ~faulty_known & valid;
      }
      for (int k2 = graph.fanout_start[node]; k2 < graph.fanout_start[node + 1]; k2++) {
        int fanout = graph.fanouts[k2];
        if (scratch.queued[fanout] != current) {
          scratch.queued[fanout] = current;
          int fanout_level = graph.level[fanout];
          scratch.buckets[fanout_level].push_back(fanout);
          highest = std::max(highest, fanout_level);
        }
      }
    }
    bucket.clear();
  }
  return {detected, possible};
}

static int max_level(const Graph& graph) {
  int highest = 0;
  for (int level : graph.level) highest = std::max(highest, level);
  return highest;
}

// Simulates a list of patterns against the faults in `targets`, in order, with dropping.
// Records the first detecting pattern (global index = first_index + position).
static void simulate_patterns(const Graph& graph, const vector<const Pattern*>& patterns, int first_index,
                              vector<Fault>& faults, const vector<int>& targets, int threads,
                              vector<int>* detections_per_pattern = nullptr) {
  int levels = max_level(graph);
  for (size_t begin = 0; begin < patterns.size(); begin += 64) {
    vector<const Pattern*> block(patterns.begin() + begin, patterns.begin() + std::min(patterns.size(), begin + 64));
    uint64_t valid = block.size() == 64 ? ALL : ((1ull << block.size()) - 1);
    vector<V> good;
    good_simulate(graph, block, good);
    vector<int> live;
    for (int index : targets)
      if (faults[index].cls != "DT" && !faults[index].clockish) live.push_back(index);
    std::atomic<size_t> next(0);
    vector<std::thread> workers;
    for (int t = 0; t < threads; t++)
      workers.emplace_back([&]() {
        Scratch scratch;
        scratch.prepare(graph.node_count(), levels);
        while (true) {
          size_t position = next.fetch_add(64);
          if (position >= live.size()) break;
          for (size_t k = position; k < std::min(live.size(), position + 64); k++) {
            Fault& fault = faults[live[k]];
            auto result = fault_simulate(graph, good, fault, valid, scratch, levels);
            if (result.first) {
              fault.cls = "DT";
              fault.pattern = first_index + (int)begin + __builtin_ctzll(result.first);
            } else if (result.second && !fault.possible) {
              fault.possible = true;
              fault.possible_pattern = first_index + (int)begin + __builtin_ctzll(result.second);
            }
          }
        }
      });
    for (auto& worker : workers) worker.join();
    if (detections_per_pattern) {
      for (int index : live)
        if (faults[index].cls == "DT" && faults[index].pattern >= first_index + (int)begin &&
            faults[index].pattern < first_index + (int)(begin + block.size()))
          (*detections_per_pattern)[faults[index].pattern - first_index]++;
    }
  }
}

// Expected values of the observation points, per pattern
static vector<vector<V>> expected_values(const Graph& graph, const vector<const Pattern*>& patterns) {
  vector<vector<V>> result;
  for (size_t begin = 0; begin < patterns.size(); begin += 64) {
    vector<const Pattern*> block(patterns.begin() + begin, patterns.begin() + std::min(patterns.size(), begin + 64));
    vector<V> good;
    good_simulate(graph, block, good);
    for (size_t slot = 0; slot < block.size(); slot++) {
      vector<V> row;
      for (size_t k = 0; k < graph.observe.size(); k++) {
        if (graph.observe_flop[k] < 0) continue;
        const V& v = good[graph.observe[k]];
        uint64_t bit = 1ull << slot;
        row.push_back({(v.zero & bit) ? ALL : 0, (v.one & bit) ? ALL : 0});
      }
      result.push_back(row);
    }
  }
  return result;
}

// Chain test: the flush shifted through every chain, one fault per bit slot, slot 0 good

static const char* flush_bits = "0011";

struct ChainTest {
  vector<int> shift_set, full_set, high_set;
  vector<char> in_shift, in_enable, in_high;
  int longest = 0;
};

static ChainTest prepare_chain_test(const Model& model, const std::unordered_map<string, int>& site_by_name) {
  ChainTest test;
  int count = model.node_count();
  for (auto& chain : model.chains) test.longest = std::max(test.longest, chain.length);
  vector<char> stop(count, 0);
  for (auto& flop : model.flops)
    if (flop.scan) {
      auto found = site_by_name.find(flop.name + "/D");
      if (found == site_by_name.end()) fail("scan flop without a D pin: " + flop.name);
      stop[found->second] = 1;
    }
  auto closure = [&](vector<int> seeds, vector<char>& mark, bool stop_at_data) {
    for (int seed : seeds)
      if (!mark[seed]) mark[seed] = 1;
    while (!seeds.empty()) {
      int node = seeds.back();
      seeds.pop_back();
      if (stop_at_data && stop[node]) continue;
      for (int k = model.fanin_start[node]; k < model.fanin_start[node + 1]; k++) {
        int fanin = model.fanins[k];
        if (!mark[fanin]) {
          mark[fanin] = 1;
          seeds.push_back(fanin);
        }
      }
    }
  };
  test.in_shift.assign(count, 0);
  vector<int> seeds;
  for (auto& flop : model.flops) {
    seeds.push_back(flop.capture);
    seeds.push_back(flop.clock);
    seeds.push_back(flop.clear);
  }
  for (auto& latch : model.latches) seeds.push_back(latch.state);
  for (auto& port : model.outputs)
    if (port.role == "scan_out") seeds.push_back(port.node);
  closure(seeds, test.in_shift, true);
  // the data cones of non-scan flops are needed in full
  vector<int> more;
  for (auto& flop : model.flops)
    if (!flop.scan) more.push_back(flop.capture);
  vector<char> extra(count, 0);
  closure(more, extra, false);
  for (int node = 0; node < count; node++)
    if (extra[node]) test.in_shift[node] = 1;

  test.in_enable.assign(count, 0);
  seeds.clear();
  for (auto& flop : model.flops)
    if (flop.scan) {
      auto found = site_by_name.find(flop.name + "/SCE");
      if (found == site_by_name.end()) fail("scan flop without an SCE pin: " + flop.name);
      seeds.push_back(found->second);
    }
  closure(seeds, test.in_enable, false);

  vector<char> high(count, 0);
  for (auto& port : model.inputs)
    if (port.role == "clock") high[port.node] = 1;
  for (int node : model.order) {
    if (high[node]) continue;
    if (model.op[node] == STATE || model.op[node] == MEMOUT || model.op[node] == INPUT) continue;
    for (int k = model.fanin_start[node]; k < model.fanin_start[node + 1]; k++)
      if (high[model.fanins[k]]) {
        high[node] = 1;
        break;
      }
  }
  test.in_high = high;
  for (int node : model.order) {
    uint8_t op = model.op[node];
    if (op == INPUT || op == STATE || op == MEMOUT) continue;
    if (test.in_shift[node]) test.shift_set.push_back(node);
    test.full_set.push_back(node);
    if (high[node]) test.high_set.push_back(node);
  }
  return test;
}

// Each word carries up to 64 faults, one per bit slot, through every shift cycle. A word of
// faults on the scan path evaluates only the shift logic; a fault on one flop's scan enable
// adds that flop's data cone, and a fault on the scan-enable tree evaluates everything.

static V next_flop_state(const V& low_clock, const V& high_clock, const V& captured, const V& clear, const V& old) {
  uint64_t certain = (low_clock.zero & ~low_clock.one) & (high_clock.one & ~high_clock.zero);
  uint64_t maybe = low_clock.zero & high_clock.one;
  V next;
  next.zero = (certain & captured.zero) | (~maybe & old.zero) | (maybe & ~certain & (captured.zero | old.zero));
  next.one = (certain & captured.one) | (~maybe & old.one) | (maybe & ~certain & (captured.one | old.one));
  uint64_t cleared = clear.one & ~clear.zero;
  next.one &= ~cleared;
  next.zero |= clear.one;
  return next;
}

struct ChainBuffers {
  vector<V> value, high, state;
  vector<uint64_t> stuck0, stuck1;
};

// A word runs over its own node set. Flops and latches outside the word's scope take their
// states from the good machine's run (the trajectory), which the word's faults can't change.
struct WordScope {
  const vector<int>* set;
  const vector<int>* high;
  vector<int> flops;          // flops simulated here; the rest come from the trajectory
  vector<int> latches;        // latch nodes simulated here
  vector<int> external;       // state nodes read from the trajectory
  vector<char> observed;      // chains whose scan_out the scope computes; empty for all
};

struct Trajectory {
  vector<vector<uint8_t>> state;   // per cycle, per flop then latch: 0, 1, 2 (X)
  vector<uint8_t> setup;
  bool recording = false;
};

static inline V from_code(uint8_t code) { return code == 0 ? v0() : code == 1 ? v1() : vx(); }
static inline uint8_t to_code(const V& v) {
  bool can0 = v.zero & 1, can1 = v.one & 1;
  return can0 && can1 ? 2 : can1 ? 1 : 0;
}

static uint64_t chain_test_word(const Model& model, const ChainTest& test, const vector<Fault>& faults,
                                const vector<int>& word, const WordScope& scope, ChainBuffers& b,
                                Trajectory& trajectory, const vector<int>& external_index, uint64_t& possible,
                                const vector<int>* power_up = nullptr, int power_up_value = 0) {
  std::fill(b.value.begin(), b.value.end(), vx());
  std::fill(b.state.begin(), b.state.end(), vx());
  if (power_up)
    for (size_t k = 0; k < power_up->size(); k++) {
      int node = (*power_up)[k];
      if (node < 0) continue;
      uint64_t bit = 1ull << k;
      if (power_up_value) b.state[node].zero &= ~bit;
      else b.state[node].one &= ~bit;
    }
  vector<int> touched;
  for (size_t k = 0; k < word.size(); k++) {
    const Fault& fault = faults[word[k]];
    int node = model.sites[fault.site].node;
    (fault.stuck ? b.stuck1 : b.stuck0)[node] |= 1ull << k;
    touched.push_back(node);
  }
  auto inject = [&](int node, V& v) {
    uint64_t m0 = b.stuck0[node], m1 = b.stuck1[node];
    if (m0 | m1) {
      v.zero = (v.zero & ~m1) | m0;
      v.one = (v.one & ~m0) | m1;
    }
  };
  bool check_good = trajectory.recording;
  // the latches outside the scope keep the good machine's values too
  uint64_t live = word.size() == 64 ? ALL : ((1ull << word.size()) - 1);
  uint64_t detected = 0;
  possible = 0;
  int longest = test.longest;
  vector<int> scan_out_node(model.chains.size(), -1);
  for (auto& port : model.outputs)
    if (port.role == "scan_out") scan_out_node[port.index] = port.node;
  vector<int> index(64);
  for (int j = 0; j < 64; j++) index[j] = j;

  // test setup: both resets pulsed with the clock stopped
  {
    if (!check_good)
      for (int node : scope.external) b.state[node] = from_code(trajectory.setup[external_index[node]]);
    for (auto& port : model.inputs) {
      V v = input_value(port, 2, 0, "");
      if (port.role == "reset") v = port.value ? v1() : v0();
      if (port.role == "scan_in") v = v0();
      inject(port.node, v);
      b.value[port.node] = v;
    }
    for (auto& flop : model.flops) b.value[flop.state] = b.state[flop.state];
    for (int round = 0; round < 2; round++) {
      for (int node : *scope.set) {
        int first = model.fanin_start[node];
        V v = eval_node(model.op[node], &model.fanins[first], model.fanin_start[node + 1] - first, b.value.data(), b.state[node]);
        inject(node, v);
        b.value[node] = v;
      }
      for (int node : scope.latches) b.state[node] = b.value[node];
      for (int k : scope.flops) {
        const Flop& flop = model.flops[k];
        b.state[flop.state] = next_flop_state(v0(), v0(), v0(), b.value[flop.clear], b.state[flop.state]);
        b.value[flop.state] = b.state[flop.state];
      }
    }
    if (check_good) {
      trajectory.setup.resize(model.flops.size() + model.latches.size());
      for (size_t k = 0; k < model.flops.size(); k++) trajectory.setup[k] = to_code(b.state[model.flops[k].state]);
      for (size_t k = 0; k < model.latches.size(); k++) trajectory.setup[model.flops.size() + k] = to_code(b.state[model.latches[k].state]);
    }
  }

  for (int cycle = 0; cycle < 2 * longest; cycle++) {
    if (check_good) {
      vector<uint8_t> row(model.flops.size() + model.latches.size());
      for (size_t k = 0; k < model.flops.size(); k++) row[k] = to_code(b.state[model.flops[k].state]);
      for (size_t k = 0; k < model.latches.size(); k++) row[model.flops.size() + k] = to_code(b.state[model.latches[k].state]);
      trajectory.state.push_back(row);
    } else {
      const vector<uint8_t>& row = trajectory.state[cycle];
      for (int node : scope.external) b.state[node] = from_code(row[external_index[node]]);
    }
    for (auto& port : model.inputs) {
      V v = input_value(port, 2, 0, "");
      if (port.role == "scan_in") {
        const Chain& chain = model.chains[port.index];
        int pad = longest - chain.length;
        if (cycle < pad) v = v0();
        else if (cycle < longest) v = flush_bits[(chain.length - 1 - (cycle - pad)) % 4] == '1' ? v1() : v0();
        else v = vx();
      }
      inject(port.node, v);
      b.value[port.node] = v;
    }
    for (auto& flop : model.flops) b.value[flop.state] = b.state[flop.state];
    for (int node : *scope.set) {
      int first = model.fanin_start[node];
      V v = eval_node(model.op[node], &model.fanins[first], model.fanin_start[node + 1] - first, b.value.data(), b.state[node]);
      inject(node, v);
      b.value[node] = v;
    }
    if (cycle >= longest) {
      int unload = cycle - longest;
      bool any = false;
      for (auto& chain : model.chains) {
        if (unload >= chain.length) continue;
        if (!scope.observed.empty() && !scope.observed[chain.index]) continue;
        any = true;
        bool expect = flush_bits[(chain.length - 1 - unload) % 4] == '1';
        const V& v = b.value[scan_out_node[chain.index]];
        if (check_good && (((v.zero ^ v.one) & 1) == 0 || (v.one & 1) != (uint64_t)expect))
          fail("chain test: the good machine unloads chain " + std::to_string(chain.index) + " position " +
               std::to_string(chain.length - 1 - unload) + " wrong; the chain file and the netlist disagree");
        uint64_t known = v.zero ^ v.one;
        uint64_t wrong = expect ? (v.zero & ~v.one) : (v.one & ~v.zero);
        if (getenv("ATPG_CHAIN_DEBUG") && !check_good)
          fprintf(stderr, "cycle %d chain %d expect %d zero %llx one %llx\n", cycle, chain.index, (int)expect,
                  (unsigned long long)(v.zero & live), (unsigned long long)(v.one & live));
        detected |= known & wrong & live;
        possible |= ~known & live;
      }
      if (!check_good && (detected == live || !any)) break;
    }
    for (int node : scope.latches) b.state[node] = b.value[node];
    for (auto& port : model.inputs)
      if (port.role == "clock") {
        V v = v1();
        inject(port.node, v);
        b.high[port.node] = v;
      }
    V gathered[64];
    for (int node : *scope.high) {
      if (model.op[node] == INPUT) continue;
      int first = model.fanin_start[node], n = model.fanin_start[node + 1] - first;
      if (n > 64) fail("cell with more than 64 inputs");
      for (int j = 0; j < n; j++) {
        int fanin = model.fanins[first + j];
        gathered[j] = test.in_high[fanin] ? b.high[fanin] : b.value[fanin];
      }
      V v = eval_node(model.op[node], index.data(), n, gathered, b.state[node]);
      inject(node, v);
      b.high[node] = v;
    }
    for (int node : scope.latches)
      if (test.in_high[node]) b.state[node] = b.high[node];
    for (int k : scope.flops) {
      const Flop& flop = model.flops[k];
      const V& high_clock = test.in_high[flop.clock] ? b.high[flop.clock] : b.value[flop.clock];
      b.state[flop.state] = next_flop_state(b.value[flop.clock], high_clock, b.value[flop.capture], b.value[flop.clear],
                                            b.state[flop.state]);
    }
  }
  for (int node : touched) b.stuck0[node] = b.stuck1[node] = 0;
  possible &= ~detected;
  return detected;
}

static void run_chain_test(const Model& model, const ChainTest& test, vector<Fault>& faults, int threads,
                           const std::unordered_map<string, int>& site_by_name) {
  int count = model.node_count();
  std::unordered_map<int, int> enable_pin_flop;
  for (size_t k = 0; k < model.flops.size(); k++)
    if (model.flops[k].scan) enable_pin_flop[site_by_name.at(model.flops[k].name + "/SCE")] = (int)k;

  // the chains whose shift a node can disturb; the top bit stands for a non-scan flop, which
  // could carry the disturbance anywhere
  const uint32_t global = 1u << 31;
  vector<uint32_t> reach_chains(count, 0);
  for (auto& flop : model.flops)
    for (int node : {flop.capture, flop.clock, flop.clear}) reach_chains[node] |= flop.scan ? (1u << flop.chain) : global;
  for (auto& port : model.outputs)
    if (port.role == "scan_out") reach_chains[port.node] |= 1u << port.index;
  for (int node = count - 1; node >= 0; node--) {
    if (!test.in_shift[node] && !test.in_high[node] && !test.in_enable[node]) continue;
    for (int k = model.fanout_start[node]; k < model.fanout_start[node + 1]; k++) {
      int fanout = model.fanouts[k];
      if (test.in_shift[fanout] || test.in_high[fanout] || test.in_enable[fanout]) reach_chains[node] |= reach_chains[fanout];
    }
  }
  // flops whose scan enable a node of the enable tree drives
  auto enable_flops = [&](int node) {
    vector<int> flops, stack = {node};
    std::unordered_map<int, char> seen;
    while (!stack.empty()) {
      int at = stack.back();
      stack.pop_back();
      if (seen.count(at)) continue;
      seen[at] = 1;
      auto pin = enable_pin_flop.find(at);
      if (pin != enable_pin_flop.end()) flops.push_back(pin->second);
      for (int k = model.fanout_start[at]; k < model.fanout_start[at + 1]; k++)
        if (test.in_enable[model.fanouts[k]]) stack.push_back(model.fanouts[k]);
    }
    return flops;
  };

  std::unordered_map<int, char> data_pin;
  for (auto& flop : model.flops)
    if (flop.scan) data_pin[site_by_name.at(flop.name + "/D")] = 1;
  struct Candidate { uint32_t chains; int fault; int mode; };
  vector<Candidate> candidates;
  for (size_t k = 0; k < faults.size(); k++) {
    if (faults[k].cls == "TI") continue;
    int node = model.sites[faults[k].site].node;
    if (!test.in_shift[node] && !test.in_high[node] && !test.in_enable[node]) continue;
    if (data_pin.count(node)) continue;
    int mode = test.in_enable[node] ? 1 : 0;
    if (getenv("ATPG_CHAIN_DEBUG") && model.sites[faults[k].site].name != getenv("ATPG_CHAIN_DEBUG")) continue;
    faults[k].shift_logic = true;
    candidates.push_back({reach_chains[node], (int)k, mode});
  }
  std::stable_sort(candidates.begin(), candidates.end(), [](const Candidate& a, const Candidate& b) {
    if (a.mode != b.mode) return a.mode < b.mode;
    return a.chains < b.chains;
  });
  int chains = (int)model.chains.size();
  if (chains > 31) fail("more than 31 chains");
  // per-chain node sets
  vector<int> external_index(count, -1);
  for (size_t k = 0; k < model.flops.size(); k++) external_index[model.flops[k].state] = (int)k;
  for (size_t k = 0; k < model.latches.size(); k++) external_index[model.latches[k].state] = (int)(model.flops.size() + k);
  // the shift logic behind some seeds, and the whole fanin behind others
  auto closure = [&](vector<int> shift_seeds, vector<int> data_seeds) {
    vector<char> mark(count, 0);
    vector<int> nodes;
    for (int pass = 0; pass < 2; pass++) {
      vector<int> seeds = pass == 0 ? shift_seeds : data_seeds;
      while (!seeds.empty()) {
        int node = seeds.back();
        seeds.pop_back();
        if (mark[node] == 2 || (mark[node] == 1 && pass == 0)) continue;
        if (!mark[node]) nodes.push_back(node);
        mark[node] = pass + 1;
        if (model.op[node] == STATE || model.op[node] == MEMOUT) continue;
        for (int k = model.fanin_start[node]; k < model.fanin_start[node + 1]; k++) {
          int fanin = model.fanins[k];
          if (pass == 0 && !test.in_shift[fanin] && !test.in_high[fanin] && model.op[fanin] != INPUT) continue;
          seeds.push_back(fanin);
        }
      }
    }
    std::sort(nodes.begin(), nodes.end());
    return nodes;
  };
  auto make_scope = [&](uint32_t mask, const vector<int>& data_seeds) {
    WordScope scope;
    vector<int> seeds;
    scope.observed.assign(chains, 0);
    for (int c = 0; c < chains; c++) {
      if (!(mask & (1u << c))) continue;
      scope.observed[c] = 1;
      for (int k : model.chains[c].flops) {
        const Flop& flop = model.flops[k];
        seeds.insert(seeds.end(), {flop.capture, flop.clock, flop.clear, flop.state});
        scope.flops.push_back(k);
      }
      for (auto& port : model.outputs)
        if (port.role == "scan_out" && port.index == c) seeds.push_back(port.node);
    }
    vector<int> nodes = closure(seeds, data_seeds);
    auto* set = new vector<int>();
    auto* high = new vector<int>();
    std::unordered_map<int, char> own;
    for (int k : scope.flops) own[model.flops[k].state] = 1;
    for (int node : nodes) {
      uint8_t op = model.op[node];
      if (op == STATE) {
        if (!own.count(node)) scope.external.push_back(node);
        continue;
      }
      if (op == INPUT || op == MEMOUT) continue;
      set->push_back(node);
      if (test.in_high[node]) high->push_back(node);
      if (model.node_latch[node] >= 0) scope.latches.push_back(node);
    }
    scope.set = set;
    scope.high = high;
    return scope;
  };

  struct Job { vector<int> word; WordScope scope; };
  vector<Job> jobs;
  WordScope everything;
  everything.set = &test.shift_set;
  everything.high = &test.high_set;
  for (size_t k = 0; k < model.flops.size(); k++) everything.flops.push_back((int)k);
  for (auto& latch : model.latches) everything.latches.push_back(latch.state);
  WordScope all_data = everything;
  all_data.set = &test.full_set;
  size_t heavy = 0;
  for (size_t begin = 0; begin < candidates.size();) {
    size_t end = begin;
    uint32_t mask = 0;
    int mode = candidates[begin].mode;
    vector<int> word;
    while (end < candidates.size() && word.size() < 64 && candidates[end].mode == mode &&
           (word.empty() || __builtin_popcount(mask | candidates[end].chains) <= std::max(2, __builtin_popcount(mask)))) {
      mask |= candidates[end].chains;
      word.push_back(candidates[end].fault);
      end++;
    }
    begin = end;
    vector<int> data_seeds;
    if (mode == 1) {
      std::unordered_map<int, char> seen;
      for (int index : word)
        for (int flop : enable_flops(model.sites[faults[index].site].node))
          if (!seen.count(flop)) {
            seen[flop] = 1;
            data_seeds.push_back(site_by_name.at(model.flops[flop].name + "/D"));
          }
    }
    if (mask & global) {
      heavy++;
      jobs.push_back({word, mode == 1 ? all_data : everything});
    } else {
      jobs.push_back({word, make_scope(mask, data_seeds)});
    }
  }
  printf("chain test: %zu jobs, %zu over every chain\n", jobs.size(), heavy);
  fflush(stdout);

  Trajectory trajectory;
  ChainBuffers good_buffers;
  good_buffers.value.assign(count, vx());
  good_buffers.high.assign(count, vx());
  good_buffers.state.assign(count, vx());
  good_buffers.stuck0.assign(count, 0);
  good_buffers.stuck1.assign(count, 0);
  trajectory.recording = true;
  uint64_t unused;
  chain_test_word(model, test, faults, {}, everything, good_buffers, trajectory, external_index, unused);
  trajectory.recording = false;

  vector<uint64_t> detected(jobs.size(), 0), possible(jobs.size(), 0);
  std::atomic<size_t> next(0);
  std::atomic<int> done(0);
  vector<std::thread> workers;
  for (int t = 0; t < threads; t++)
    workers.emplace_back([&]() {
      ChainBuffers b;
      b.value.assign(count, vx());
      b.high.assign(count, vx());
      b.state.assign(count, vx());
      b.stuck0.assign(count, 0);
      b.stuck1.assign(count, 0);
      while (true) {
        size_t job = next.fetch_add(1);
        if (job >= jobs.size()) break;
        detected[job] = chain_test_word(model, test, faults, jobs[job].word, jobs[job].scope, b, trajectory,
                                        external_index, possible[job]);
        int finished = ++done;
        if (getenv("ATPG_PROGRESS") && finished % 100 == 0) fprintf(stderr, "chain test: %d of %zu words\n", finished, jobs.size());
      }
    });
  for (auto& worker : workers) worker.join();
  long credited = 0;
  for (size_t job = 0; job < jobs.size(); job++)
    for (size_t k = 0; k < jobs[job].word.size(); k++) {
      Fault& fault = faults[jobs[job].word[k]];
      uint64_t bit = 1ull << k;
      if (detected[job] & bit) {
        fault.cls = "DT";
        fault.pattern = 0;
        fault.by_chain = true;
        credited++;
      } else if (possible[job] & bit) {
        fault.possible = true;
        fault.chain_possible = true;
        fault.possible_pattern = 0;
      }
    }
  // A fault that leaves one scan flop holding its power-up value is simulated again with that
  // value at 0 and at 1 (everything else unknown); it counts only if both runs detect it.
  std::unordered_map<string, int> flop_by_name;
  for (size_t k = 0; k < model.flops.size(); k++)
    if (model.flops[k].scan) flop_by_name[model.flops[k].name] = (int)k;
  vector<Job> again;
  vector<vector<int>> held;
  {
    std::map<uint32_t, vector<int>> by_mask;
    for (size_t job = 0; job < jobs.size(); job++)
      for (size_t k = 0; k < jobs[job].word.size(); k++) {
        int index = jobs[job].word[k];
        const Fault& fault = faults[index];
        if (fault.cls == "DT" || !fault.chain_possible) continue;
        const string& name = model.sites[fault.site].name;
        auto slash = name.rfind('/');
        if (slash == string::npos || !flop_by_name.count(name.substr(0, slash))) continue;
        by_mask[reach_chains[model.sites[fault.site].node]].push_back(index);
      }
    for (auto& entry : by_mask) {
      const vector<int>& list = entry.second;
      for (size_t begin = 0; begin < list.size(); begin += 64) {
        vector<int> word(list.begin() + begin, list.begin() + std::min(list.size(), begin + 64));
        vector<int> seeds, nodes;
        for (int index : word) {
          const string& name = model.sites[faults[index].site].name;
          int flop = flop_by_name.at(name.substr(0, name.rfind('/')));
          nodes.push_back(model.flops[flop].state);
          if (model.sites[faults[index].site].name == model.flops[flop].name + "/SCE")
            seeds.push_back(site_by_name.at(model.flops[flop].name + "/D"));
        }
        bool global_reach = entry.first & global;
        again.push_back({word, global_reach ? (seeds.empty() ? everything : all_data) : make_scope(entry.first, seeds)});
        held.push_back(nodes);
      }
    }
  }
  vector<uint64_t> both(again.size(), ALL);
  for (int value = 0; value < 2; value++) {
    std::atomic<size_t> next_again(0);
    vector<std::thread> pool;
    for (int t = 0; t < threads; t++)
      pool.emplace_back([&]() {
        ChainBuffers b;
        b.value.assign(count, vx());
        b.high.assign(count, vx());
        b.state.assign(count, vx());
        b.stuck0.assign(count, 0);
        b.stuck1.assign(count, 0);
        while (true) {
          size_t job = next_again.fetch_add(1);
          if (job >= again.size()) break;
          uint64_t maybe;
          both[job] &= chain_test_word(model, test, faults, again[job].word, again[job].scope, b, trajectory,
                                       external_index, maybe, &held[job], value);
        }
      });
    for (auto& worker : pool) worker.join();
  }
  long resolved = 0, tried = 0;
  for (size_t job = 0; job < again.size(); job++)
    for (size_t k = 0; k < again[job].word.size(); k++) {
      tried++;
      if (both[job] & (1ull << k)) {
        Fault& fault = faults[again[job].word[k]];
        fault.cls = "DT";
        fault.pattern = 0;
        fault.by_chain = true;
        fault.possible = fault.chain_possible = false;
        credited++;
        resolved++;
      }
    }
  printf("chain test: %ld of %ld faults that leave a flop at its power-up value detected with it at 0 and at 1\n", resolved, tried);
  size_t simulated = candidates.size();
  printf("chain test: %zu faults simulated, %d shift cycles, %ld detected\n", simulated, 2 * test.longest, credited);
}

// PODEM on one graph, one fault

static inline uint8_t eval3(uint8_t op, const int* fanin, int count, const uint8_t* values, uint8_t assigned) {
  switch (op) {
    case CONST0: return 0;
    case CONST1: return 1;
    case UNKNOWN: return 2;
    case FREE: return assigned;
    case BUF: return values[fanin[0]];
    case NOT: { uint8_t a = values[fanin[0]]; return a == 2 ? 2 : 1 - a; }
    case AND: {
      uint8_t r = 1;
      for (int k = 0; k < count; k++) { uint8_t a = values[fanin[k]]; if (a == 0) return 0; if (a == 2) r = 2; }
      return r;
    }
    case OR: {
      uint8_t r = 0;
      for (int k = 0; k < count; k++) { uint8_t a = values[fanin[k]]; if (a == 1) return 1; if (a == 2) r = 2; }
      return r;
    }
    case XOR: { uint8_t a = values[fanin[0]], b = values[fanin[1]]; return (a == 2 || b == 2) ? 2 : (a ^ b); }
    case GATEX: return values[fanin[0]] == 1 ? values[fanin[1]] : 2;
    case LATCH: {
      uint8_t enable = values[fanin[0]], data = values[fanin[1]], clear = values[fanin[2]], hold = values[fanin[3]];
      uint8_t r = enable == 1 ? data : enable == 0 ? hold : (data == hold ? data : 2);
      if (clear == 1) return 0;
      if (clear == 2 && r != 0) return 2;
      return r;
    }
    default: return 2;
  }
}

enum SearchResult { FOUND, EXHAUSTED, ABORTED };

struct Podem {
  const Graph& graph;
  vector<uint8_t> g, f, assigned;
  vector<int> trail_node;
  vector<uint8_t> trail_g, trail_f;
  vector<int> site_mark, queued, visit;
  int stamp = 0, visit_stamp = 0;
  vector<vector<int>> buckets;
  vector<int> dlist;
  int stuck = 0;
  vector<int> sites;
  long backtracks = 0;
  int observed_point = -1;      // observation index of the last test found
  explicit Podem(const Graph& graph_) : graph(graph_) {
    int count = graph.node_count();
    g.resize(count);
    for (int node = 0; node < count; node++) {
      const V& v = graph.static_value[node];
      bool can0 = v.zero & 1, can1 = v.one & 1;
      g[node] = can0 && can1 ? 2 : can1 ? 1 : 0;
    }
    f = g;
    assigned.assign(count, 2);
    site_mark.assign(count, 0);
    queued.assign(count, 0);
    visit.assign(count, 0);
    buckets.resize(max_level(graph) + 1);
  }
  bool is_d(int node) const { return g[node] != 2 && f[node] != 2 && g[node] != f[node]; }
  void set(int node, uint8_t good, uint8_t faulty) {
    if (g[node] == good && f[node] == faulty) return;
    trail_node.push_back(node);
    trail_g.push_back(g[node]);
    trail_f.push_back(f[node]);
    g[node] = good;
    f[node] = faulty;
    if (is_d(node)) dlist.push_back(node);
  }
  void undo(size_t mark) {
    while (trail_node.size() > mark) {
      int node = trail_node.back();
      g[node] = trail_g.back();
      f[node] = trail_f.back();
      if (graph.op[node] == FREE) assigned[node] = g[node];
      trail_node.pop_back();
      trail_g.pop_back();
      trail_f.pop_back();
    }
  }
  void propagate(const vector<int>& starts) {
    stamp++;
    int lowest = 1 << 30, highest = -1;
    for (int node : starts)
      for (int k = graph.fanout_start[node]; k < graph.fanout_start[node + 1]; k++) {
        int fanout = graph.fanouts[k];
        if (queued[fanout] != stamp) {
          queued[fanout] = stamp;
          buckets[graph.level[fanout]].push_back(fanout);
          lowest = std::min(lowest, graph.level[fanout]);
          highest = std::max(highest, graph.level[fanout]);
        }
      }
    for (int level = lowest; level <= highest; level++) {
      auto& bucket = buckets[level];
      for (size_t k = 0; k < bucket.size(); k++) {
        int node = bucket[k];
        int start = graph.fanin_start[node], count = graph.fanin_start[node + 1] - start;
        uint8_t good = eval3(graph.op[node], &graph.fanins[start], count, g.data(), assigned[node]);
        uint8_t faulty = site_mark[node] == 1 ? (uint8_t)stuck
                         : eval3(graph.op[node], &graph.fanins[start], count, f.data(), assigned[node]);
        if (good == g[node] && faulty == f[node]) continue;
        set(node, good, faulty);
        for (int j = graph.fanout_start[node]; j < graph.fanout_start[node + 1]; j++) {
          int fanout = graph.fanouts[j];
          if (queued[fanout] != stamp) {
            queued[fanout] = stamp;
            buckets[graph.level[fanout]].push_back(fanout);
            highest = std::max(highest, graph.level[fanout]);
          }
        }
      }
      bucket.clear();
    }
  }
  void assign(int variable, uint8_t value) {
    int node = graph.variable_node[variable];
    trail_node.push_back(node);
    trail_g.push_back(g[node]);
    trail_f.push_back(f[node]);
    assigned[node] = value;
    g[node] = value;
    f[node] = site_mark[node] == 1 ? (uint8_t)stuck : value;
    if (is_d(node)) dlist.push_back(node);
    propagate({node});
  }
  bool observed() {
    for (int node : dlist)
      if (is_d(node) && graph.observe_index[node] >= 0) return true;
    return false;
  }
  // can a difference at fanin `from` still pass `node`, given the side inputs' values and controllability
  bool passable(int node, int from) const {
    const int hard = 1 << 20;
    int start = graph.fanin_start[node], end = graph.fanin_start[node + 1];
    uint8_t op = graph.op[node];
    for (int k = start; k < end; k++) {
      int side = graph.fanins[k];
      if (side == from) continue;
      uint8_t value = g[side];
      int position = k - start;
      switch (op) {
        case AND:
          if (value == 0 || (value == 2 && graph.cc1[side] >= hard)) return false;
          break;
        case OR:
          if (value == 1 || (value == 2 && graph.cc0[side] >= hard)) return false;
          break;
        case XOR:
          if (value == 2 && graph.cc0[side] >= hard && graph.cc1[side] >= hard) return false;
          break;
        case GATEX:
          if (position == 0) {
            if (value == 0 || (value == 2 && graph.cc1[side] >= hard)) return false;
          }
          break;
        case LATCH:
          if (position == 0 && (value == 0 || (value == 2 && graph.cc1[side] >= hard))) return false;
          if (position == 2 && (value == 1 || (value == 2 && graph.cc0[side] >= hard))) return false;
          break;
        default: break;
      }
    }
    if (op == GATEX && graph.fanins[start] == from) return false;
    if (op == LATCH && graph.fanins[start + 1] != from) return false;
    return true;
  }
  bool x_path(int node, int from) {
    if (!passable(node, from)) return false;
    return x_path(node);
  }
  bool x_path(int node) {
    // forward through nodes still open in either machine
    vector<int> stack = {node};
    visit_stamp++;
    visit[node] = visit_stamp;
    while (!stack.empty()) {
      int at = stack.back();
      stack.pop_back();
      if (graph.observe_index[at] >= 0) return true;
      for (int k = graph.fanout_start[at]; k < graph.fanout_start[at + 1]; k++) {
        int fanout = graph.fanouts[k];
        if (visit[fanout] == visit_stamp) continue;
        if (!(g[fanout] == 2 || f[fanout] == 2) || !passable(fanout, at)) continue;
        visit[fanout] = visit_stamp;
        stack.push_back(fanout);
      }
    }
    return false;
  }
  // Backtrace with proof: finds a free variable whose assignment heads towards node = value, or
  // shows that no assignment of the open variables can give it. Dead ends are remembered per call.
  std::unordered_map<long, char> dead;
  bool trace_cut = false;
  int trace(int node, uint8_t value, int& variable, uint8_t& variable_value, int depth) {
    // 1 found, 0 impossible
    if (g[node] != 2) return g[node] == value ? 1 : 0;
    long key = (long)node * 2 + value;
    if (dead.count(key)) return 0;
    if (depth > 4000) { trace_cut = true; return 0; }
    const int hard = 1 << 20;
    int start = graph.fanin_start[node], end = graph.fanin_start[node + 1];
    int found = 0;
    switch (graph.op[node]) {
      case FREE:
        variable = graph.free_var[node];
        variable_value = value;
        return 1;
      case BUF: found = trace(graph.fanins[start], value, variable, variable_value, depth + 1); break;
      case NOT: found = trace(graph.fanins[start], 1 - value, variable, variable_value, depth + 1); break;
      case AND:
      case OR: {
        bool all = (graph.op[node] == AND) == (value == 1);
        vector<std::pair<int, int>> open;
        for (int k = start; k < end; k++) {
          int fanin = graph.fanins[k];
          if (g[fanin] != 2) continue;
          int cost = value ? graph.cc1[fanin] : graph.cc0[fanin];
          open.push_back({all ? -cost : cost, fanin});
        }
        std::sort(open.begin(), open.end());
        if (all) {
          for (auto& entry : open)
            if (-entry.first >= hard) { found = 0; goto done; }
          // every open input is needed: the hardest first, and any impossible one ends it
          for (auto& entry : open) {
            int r = trace(entry.second, value, variable, variable_value, depth + 1);
            if (r == 0) { found = 0; goto done; }
            if (r == 1) { found = 1; goto done; }
          }
          found = 0;
        } else {
          for (auto& entry : open) {
            if (entry.first >= hard) break;
            if (trace(entry.second, value, variable, variable_value, depth + 1)) { found = 1; goto done; }
          }
          found = 0;
        }
        break;
      }
      case XOR: {
        int a = graph.fanins[start], b = graph.fanins[start + 1];
        if (g[a] != 2) { found = trace(b, value ^ g[a], variable, variable_value, depth + 1); break; }
        if (g[b] != 2) { found = trace(a, value ^ g[b], variable, variable_value, depth + 1); break; }
        int zero_cost = graph.cc0[a] + (value ? graph.cc1[b] : graph.cc0[b]);
        int one_cost = graph.cc1[a] + (value ? graph.cc0[b] : graph.cc1[b]);
        uint8_t first = zero_cost <= one_cost ? 0 : 1;
        for (uint8_t choice : {first, (uint8_t)(1 - first)}) {
          uint8_t other = value ^ choice;
          if ((choice ? graph.cc1[a] : graph.cc0[a]) >= hard || (other ? graph.cc1[b] : graph.cc0[b]) >= hard) continue;
          if (trace(a, choice, variable, variable_value, depth + 1)) { found = 1; goto done; }
        }
        found = 0;
        break;
      }
      case GATEX: {
        int condition = graph.fanins[start], data = graph.fanins[start + 1];
        if (g[condition] == 0) { found = 0; break; }
        if (g[condition] == 2) {
          if (g[data] != 2 && g[data] != value) { found = 0; break; }
          found = trace(condition, 1, variable, variable_value, depth + 1);
          break;
        }
        found = trace(data, value, variable, variable_value, depth + 1);
        break;
      }
      case LATCH: {
        int enable = graph.fanins[start], data = graph.fanins[start + 1], clear = graph.fanins[start + 2], hold = graph.fanins[start + 3];
        if (g[clear] == 1) { found = value == 0; break; }
        if (value == 1 && g[clear] == 2) { found = trace(clear, 0, variable, variable_value, depth + 1); break; }
        if (g[enable] == 1) { found = trace(data, value, variable, variable_value, depth + 1); break; }
        if (g[enable] == 0) { found = trace(hold, value, variable, variable_value, depth + 1); break; }
        found = trace(enable, 1, variable, variable_value, depth + 1);
        break;
      }
      default: found = 0; break;
    }
  done:
    if (!found) dead[key] = 1;
    return found;
  }

  // the next decision: 1 with a variable, 0 when no test can follow from here, -1 when the
  // search can't tell
  int next_decision(int& variable, uint8_t& value) {
    dead.clear();
    trace_cut = false;
    int result = choose(variable, value);
    return result == 0 && trace_cut ? -1 : result;
  }
  int choose(int& variable, uint8_t& value) {
    bool active = false;
    for (int node : sites)
      if (g[node] == 1 - stuck) active = true;
    if (!active) {
      for (int node : sites)
        if (g[node] == 2 && trace(node, 1 - stuck, variable, value, 0)) return 1;
      return 0;
    }
    vector<std::tuple<int, int, int>> frontier;
    for (int node : dlist) {
      if (!is_d(node)) continue;
      for (int k = graph.fanout_start[node]; k < graph.fanout_start[node + 1]; k++) {
        int fanout = graph.fanouts[k];
        if (is_d(fanout)) continue;
        if (g[fanout] == 2 || f[fanout] == 2) frontier.push_back(std::make_tuple(graph.distance[fanout], fanout, node));
      }
    }
    std::sort(frontier.begin(), frontier.end());
    frontier.erase(std::unique(frontier.begin(), frontier.end()), frontier.end());
    bool unsure = false;
    for (auto& entry : frontier) {
      int node = std::get<1>(entry);
      if (!x_path(node, std::get<2>(entry))) continue;
      int start = graph.fanin_start[node], end = graph.fanin_start[node + 1];
      uint8_t op = graph.op[node];
      bool gate_dead = false, any = false;
      for (int k = start; k < end && !gate_dead; k++) {
        int fanin = graph.fanins[k];
        if (is_d(fanin) || g[fanin] != 2) continue;
        vector<uint8_t> wanted;
        int position = k - start;
        if (op == AND) wanted = {1};
        else if (op == OR) wanted = {0};
        else if (op == XOR) wanted = {0, 1};
        else if (op == GATEX) { if (position != 0) continue; wanted = {1}; }
        else if (op == LATCH) { if (position == 0) wanted = {1}; else if (position == 2) wanted = {0}; else continue; }
        else continue;
        any = true;
        bool possible = false;
        for (uint8_t want : wanted)
          if (trace(fanin, want, variable, value, 0)) { possible = true; break; }
        if (possible) return 1;
        gate_dead = true;
      }
      // the good machine is settled here and only the faulty one is open
      if (!any) unsure = true;
    }
    return unsure ? -1 : 0;
  }

  SearchResult run(const vector<int>& site_nodes, int stuck_value, long limit, vector<std::pair<int, uint8_t>>& cube,
                   const vector<std::pair<int, uint8_t>>& fixed = {}) {
    stuck = stuck_value;
    sites = site_nodes;
    backtracks = 0;
    dlist.clear();
    size_t base = trail_node.size();
    for (int node : sites) site_mark[node] = 1;
    for (int node : sites)
      if (f[node] != stuck) set(node, g[node], (uint8_t)stuck);
    propagate(sites);
    for (auto& entry : fixed) {
      int node = graph.variable_node[entry.first];
      if (g[node] == 2) assign(entry.first, entry.second);
    }
    struct Decision { int variable; uint8_t value; bool flipped; size_t mark; size_t dmark; };
    vector<Decision> stack;
    SearchResult result = EXHAUSTED;
    bool incomplete = false;
    while (true) {
      if (observed()) { result = FOUND; break; }
      int variable; uint8_t variable_value;
      int decision = next_decision(variable, variable_value);
      if (decision < 0) incomplete = true;
      if (decision == 1) {
        stack.push_back({variable, variable_value, false, trail_node.size(), dlist.size()});
        assign(variable, variable_value);
        continue;
      }
      bool resumed = false;
      while (!stack.empty()) {
        Decision& top = stack.back();
        undo(top.mark);
        dlist.resize(std::min(dlist.size(), top.dmark));
        if (!top.flipped) {
          top.flipped = true;
          top.value = 1 - top.value;
          if (++backtracks > limit) { result = ABORTED; break; }
          assign(top.variable, top.value);
          resumed = true;
          break;
        }
        stack.pop_back();
      }
      if (result == ABORTED) break;
      if (!resumed) { result = incomplete ? ABORTED : EXHAUSTED; break; }
    }
    cube.clear();
    observed_point = -1;
    if (result == FOUND) {
      for (int node : dlist)
        if (is_d(node) && graph.observe_index[node] >= 0) { observed_point = graph.observe_index[node]; break; }
      for (auto& entry : fixed) cube.push_back(entry);
      for (auto& decision : stack) cube.push_back({decision.variable, decision.value});
    }
    undo(base);
    for (int node : sites) site_mark[node] = 0;
    dlist.clear();
    return result;
  }
};

// Generation

struct Options {
  string model, out;
  int threads = 4;
  uint64_t seed = 1;
  long limit = 100;
  int random_blocks = 64;
};

static double seconds_since(std::chrono::steady_clock::time_point start) {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

static string constant_source(const Model& model, const Constants& constants, int node) {
  // name a constant port or tie cell behind a constant node
  vector<int> stack = {node};
  std::unordered_map<int, char> visited;
  while (!stack.empty()) {
    int at = stack.back();
    stack.pop_back();
    if (visited.count(at)) continue;
    visited[at] = 1;
    if (model.op[at] == INPUT) {
      for (auto& port : model.inputs)
        if (port.node == at) return port.name + "=" + std::to_string(port.value);
    }
    if (model.op[at] == CONST0 || model.op[at] == CONST1) return "tie";
    if (model.op[at] == STATE) return "reset-held-flop";
    for (int k = model.fanin_start[at]; k < model.fanin_start[at + 1]; k++) {
      int fanin = model.fanins[k];
      const V& v = constants.value[fanin];
      if ((v.zero ^ v.one) & 1) stack.push_back(fanin);
    }
    if (visited.size() > 100000) break;
  }
  return "constant";
}

static void fill_pattern(Pattern& pattern, const vector<int8_t>& bits, uint64_t seed) {
  std::mt19937_64 random(seed);
  pattern.load.resize(bits.size());
  for (size_t k = 0; k < bits.size(); k++) {
    uint64_t draw = random();
    pattern.load[k] = bits[k] >= 0 ? (uint8_t)bits[k] : (uint8_t)(draw & 1);
  }
}

int main(int argc, char** argv) {
  Options options;
  for (int k = 1; k < argc; k++) {
    string arg = argv[k];
    auto next = [&]() -> string {
      if (k + 1 >= argc) fail("missing value after " + arg);
      return argv[++k];
    };
    if (arg == "--model") options.model = next();
    else if (arg == "--out") options.out = next();
    else if (arg == "--threads") options.threads = std::stoi(next());
    else if (arg == "--seed") options.seed = std::stoull(next());
    else if (arg == "--backtrack-limit") options.limit = std::stol(next());
    else if (arg == "--random-blocks") options.random_blocks = std::stoi(next());
    else fail("unknown option " + arg);
  }
  if (options.model.empty() || options.out.empty()) fail("--model and --out are required");
  auto started = std::chrono::steady_clock::now();
  Model model = read_model(options.model);
  std::unordered_map<string, int> site_by_name;
  for (auto& site : model.sites) site_by_name[site.name] = site.node;
  int scan_flops = 0;
  for (auto& chain : model.chains) scan_flops += chain.length;
  printf("model: %d nodes, %zu sites, %zu flops (%d scan), %zu latches, %zu memories, %.1f s\n", model.node_count(),
         model.sites.size(), model.flops.size(), scan_flops, model.latches.size(), model.memories.size(),
         seconds_since(started));
  fflush(stdout);

  Constants constants = find_constants(model);
  int never = 0, unknown_fire = 0;
  for (size_t k = 0; k < model.flops.size(); k++) {
    if (constants.fires[k] == 0) never++;
    if (constants.fires[k] < 0) unknown_fire++;
    if (model.flops[k].scan && constants.fires[k] != 1) fail("scan flop " + model.flops[k].name + " does not see the capture clock");
  }
  printf("clocking: %d flops never clocked in test mode, %d unknown\n", never, unknown_fire);

  vector<Fault> faults;
  for (size_t site = 0; site < model.sites.size(); site++)
    for (int stuck : {0, 1}) {
      Fault fault;
      fault.site = (int)site;
      fault.stuck = stuck;
      fault.clockish = constants.clock_cone[model.sites[site].node];
      faults.push_back(fault);
    }

  // tied and blocked
  int count = model.node_count();
  vector<char> reach(count, 0);
  auto known = [&](int node, int value) {
    const V& v = constants.value[node];
    return value ? (v.one & 1) && !(v.zero & 1) : (v.zero & 1) && !(v.one & 1);
  };
  // observable under the constants: scan flops, memory pins and ports observe; a non-scan flop
  // passes on what reaches its state
  auto blocked_at = [&](int fanout, int node) -> int {
    uint8_t op = model.op[fanout];
    int first = model.fanin_start[fanout], last = model.fanin_start[fanout + 1];
    for (int j = first; j < last; j++) {
      int side = model.fanins[j];
      if (side == node) continue;
      if (op == AND && known(side, 0)) return side;
      if (op == OR && known(side, 1)) return side;
    }
    if (op == LATCH) {
      int enable = model.fanins[first], data = model.fanins[first + 1], clear = model.fanins[first + 2];
      if (known(clear, 1)) return clear;
      if (node == data && known(enable, 0)) return enable;
    }
    return -1;
  };
  for (auto& flop : model.flops)
    if (flop.scan) reach[flop.capture] = reach[flop.clock] = reach[flop.clear] = 1;
  for (auto& port : model.outputs) reach[port.node] = 1;
  for (auto& memory : model.memories)
    for (auto& pin : memory.pins) reach[pin.second] = 1;
  for (int round = 0; round < 8; round++) {
    for (auto it = model.order.rbegin(); it != model.order.rend(); ++it) {
      int node = *it;
      if (reach[node]) continue;
      for (int k = model.fanout_start[node]; k < model.fanout_start[node + 1]; k++) {
        int fanout = model.fanouts[k];
        if (reach[fanout] && blocked_at(fanout, node) < 0) { reach[node] = 1; break; }
      }
    }
    bool more = false;
    for (auto& flop : model.flops)
      if (!flop.scan && reach[flop.state])
        for (int node : {flop.capture, flop.clock, flop.clear})
          if (!reach[node]) { reach[node] = 1; more = true; }
    if (!more) break;
  }
  // the constant that blocks a site's first fanout, for the fault list
  auto blocking_constant = [&](int node) -> string {
    vector<int> stack = {node};
    std::unordered_map<int, char> seen;
    while (!stack.empty()) {
      int at = stack.back();
      stack.pop_back();
      if (seen.count(at)) continue;
      seen[at] = 1;
      for (int k = model.fanout_start[at]; k < model.fanout_start[at + 1]; k++) {
        int fanout = model.fanouts[k];
        int side = blocked_at(fanout, at);
        if (side >= 0) return constant_source(model, constants, side);
        stack.push_back(fanout);
      }
      for (auto& flop : model.flops)
        if (!flop.scan && (at == flop.capture || at == flop.clock || at == flop.clear)) stack.push_back(flop.state);
      if (seen.size() > 10000) break;
    }
    return "test-mode-constants";
  };
  int tied = 0, blocked_count = 0;
  for (auto& fault : faults) {
    int node = model.sites[fault.site].node;
    if (known(node, fault.stuck)) {
      fault.cls = "TI";
      fault.detail = constant_source(model, constants, node);
      tied++;
    } else if (!reach[node]) {
      fault.cls = "BL";
      int fanouts = model.fanout_start[node + 1] - model.fanout_start[node];
      fault.detail = blocking_constant(node);
      if (fanouts == 0 && fault.detail == "test-mode-constants") fault.detail = "unconnected";
      blocked_count++;
    }
  }
  printf("tied %d, blocked %d, %.1f s\n", tied, blocked_count, seconds_since(started));
  fflush(stdout);

  // chain test
  ChainTest chain_test = prepare_chain_test(model, site_by_name);
  printf("chain test sets: shift %zu, full %zu, clock high %zu nodes\n", chain_test.shift_set.size(),
         chain_test.full_set.size(), chain_test.high_set.size());
  fflush(stdout);
  run_chain_test(model, chain_test, faults, options.threads, site_by_name);
  int chain_detected = 0;
  for (auto& fault : faults) chain_detected += fault.cls == "DT";
  printf("chain test: %d faults detected, %.1f s\n", chain_detected, seconds_since(started));
  fflush(stdout);

  auto targets_of = [&]() {
    vector<int> list;
    for (size_t k = 0; k < faults.size(); k++)
      if ((faults[k].cls == "ND") && !faults[k].clockish) list.push_back((int)k);
    return list;
  };

  Graph single = build_graph(model, constants, "single", 1, "", STRICT);
  printf("graph single: %d nodes, %d levels, %.1f s\n", single.node_count(), max_level(single), seconds_since(started));
  fflush(stdout);

  vector<Pattern> patterns;
  Pattern chain;
  chain.kind = "chain";
  chain.load.resize(scan_flops);
  {
    int variable = 0;
    for (auto& c : model.chains)
      for (int position = 0; position < c.length; position++) chain.load[variable++] = flush_bits[position % 4] == '1';
  }
  patterns.push_back(chain);
  std::map<string, Graph> reset_graphs;

  // reset patterns
  int serial = 0;
  for (auto& port : model.inputs) {
    if (port.role != "reset") continue;
    reset_graphs[port.name] = build_graph(model, constants, "reset", 1, port.name, STRICT);
    vector<Pattern> batch;
    for (int variant = 0; variant < 2; variant++) {
      Pattern pattern;
      pattern.kind = "reset";
      pattern.reset_port = port.name;
      vector<int8_t> bits(scan_flops, variant == 0 ? 1 : -1);
      fill_pattern(pattern, bits, options.seed * 1000003 + 17 + serial++);
      batch.push_back(pattern);
    }
    vector<const Pattern*> pointers;
    for (auto& p : batch) pointers.push_back(&p);
    simulate_patterns(reset_graphs[port.name], pointers, (int)patterns.size(), faults, targets_of(), options.threads);
    for (auto& p : batch) patterns.push_back(p);
  }
  int detected_now = 0;
  for (auto& fault : faults) detected_now += fault.cls == "DT";
  printf("reset patterns: %zu patterns, %d detected in all, %.1f s\n", patterns.size() - 1, detected_now, seconds_since(started));
  fflush(stdout);

  // random single-capture patterns
  for (int block = 0; block < options.random_blocks; block++) {
    vector<Pattern> batch(64);
    for (int k = 0; k < 64; k++) {
      batch[k].kind = "single";
      batch[k].captures = 1;
      vector<int8_t> bits(scan_flops, -1);
      fill_pattern(batch[k], bits, options.seed * 1000003 + 100000 + serial++);
    }
    vector<const Pattern*> pointers;
    for (auto& p : batch) pointers.push_back(&p);
    vector<int> counts(64, 0);
    simulate_patterns(single, pointers, 0, faults, targets_of(), options.threads, &counts);
    int useful = 0, found = 0;
    for (int k = 0; k < 64; k++)
      if (counts[k]) {
        patterns.push_back(batch[k]);
        useful++;
        found += counts[k];
      }
    printf("random block %d: %d patterns kept, %d faults detected, %.1f s\n", block, useful, found, seconds_since(started));
    fflush(stdout);
    if (found < 64) break;
  }

  // deterministic single-capture patterns
  vector<char> searched(faults.size(), 0);
  vector<int> exhausted;
  {
    vector<std::unique_ptr<Podem>> engines;
    for (int t = 0; t < options.threads; t++) engines.emplace_back(new Podem(single));
    while (true) {
      vector<int> targets;
      for (int index : targets_of())
        if (!searched[index]) targets.push_back(index);
      if (targets.empty()) break;
      size_t batch_size = std::min<size_t>(targets.size(), 256 * options.threads);
      targets.resize(batch_size);
      vector<SearchResult> results(batch_size);
      vector<vector<std::pair<int, uint8_t>>> cubes(batch_size);
      std::atomic<size_t> next(0);
      vector<std::thread> workers;
      for (int t = 0; t < options.threads; t++)
        workers.emplace_back([&, t]() {
          while (true) {
            size_t k = next.fetch_add(1);
            if (k >= batch_size) break;
            const Fault& fault = faults[targets[k]];
            results[k] = engines[t]->run(single.site_nodes[fault.site], fault.stuck, options.limit, cubes[k]);
          }
        });
      for (auto& worker : workers) worker.join();
      // merge cubes into patterns
      vector<vector<int8_t>> open;
      vector<vector<int>> members;
      for (size_t k = 0; k < batch_size; k++) {
        searched[targets[k]] = 1;
        Fault& fault = faults[targets[k]];
        if (results[k] == ABORTED) { fault.cls = "AU"; fault.detail = "limit"; continue; }
        if (results[k] == EXHAUSTED) { exhausted.push_back(targets[k]); continue; }
        bool placed = false;
        for (size_t p = 0; p < open.size() && !placed; p++) {
          bool fits = true;
          for (auto& bit : cubes[k])
            if (open[p][bit.first] >= 0 && open[p][bit.first] != bit.second) { fits = false; break; }
          if (!fits) continue;
          for (auto& bit : cubes[k]) open[p][bit.first] = bit.second;
          members[p].push_back(targets[k]);
          placed = true;
        }
        if (!placed) {
          open.push_back(vector<int8_t>(scan_flops, -1));
          for (auto& bit : cubes[k]) open.back()[bit.first] = bit.second;
          members.push_back({targets[k]});
        }
      }
      vector<Pattern> batch(open.size());
      for (size_t p = 0; p < open.size(); p++) {
        batch[p].kind = "single";
        batch[p].captures = 1;
        fill_pattern(batch[p], open[p], options.seed * 1000003 + 100000 + serial++);
      }
      vector<const Pattern*> pointers;
      for (auto& p : batch) pointers.push_back(&p);
      vector<int> all_targets;
      for (size_t k = 0; k < faults.size(); k++)
        if (faults[k].cls == "ND") all_targets.push_back((int)k);
      vector<int> counts(batch.size(), 0);
      simulate_patterns(single, pointers, 0, faults, all_targets, options.threads, &counts);
      int unconfirmed = 0;
      for (auto& list : members)
        for (int index : list)
          if (faults[index].cls != "DT") { faults[index].cls = "AU"; faults[index].detail = "unconfirmed"; unconfirmed++; }
      for (auto& p : batch) patterns.push_back(p);
      int left = 0;
      for (int index : targets_of()) left += !searched[index];
      printf("search batch: %zu faults, %zu patterns, %zu exhausted, %d unconfirmed, %d left, %.1f s\n", batch_size,
             batch.size(), exhausted.size(), unconfirmed, left, seconds_since(started));
      fflush(stdout);
    }
  }

  // faults with no single-capture test: relaxed searches decide RE, UO, or a multi-capture try
  vector<int> multi_candidates;
  std::map<int, string> candidate_reason;
  if (!exhausted.empty()) {
    Graph relaxed_all = build_graph(model, constants, "single", 1, "", RELAX_ALL);
    Graph relaxed_internal = build_graph(model, constants, "single", 1, "", RELAX_INTERNAL);
    vector<std::unique_ptr<Podem>> all_engines, internal_engines;
    for (int t = 0; t < options.threads; t++) {
      all_engines.emplace_back(new Podem(relaxed_all));
      internal_engines.emplace_back(new Podem(relaxed_internal));
    }
    vector<string> verdict(exhausted.size()), detail(exhausted.size());
    std::atomic<size_t> next(0);
    vector<std::thread> workers;
    for (int t = 0; t < options.threads; t++)
      workers.emplace_back([&, t]() {
        vector<std::pair<int, uint8_t>> cube, cube2;
        while (true) {
          size_t k = next.fetch_add(1);
          if (k >= exhausted.size()) break;
          const Fault& fault = faults[exhausted[k]];
          SearchResult all = all_engines[t]->run(relaxed_all.site_nodes[fault.site], fault.stuck, options.limit, cube);
          if (all == EXHAUSTED) { verdict[k] = "RE"; detail[k] = "no-test"; continue; }
          if (all == ABORTED) { verdict[k] = "AU"; detail[k] = "limit"; continue; }
          SearchResult internal = internal_engines[t]->run(relaxed_internal.site_nodes[fault.site], fault.stuck,
                                                            options.limit, cube2);
          if (internal == EXHAUSTED) {
            string group = "-";
            for (auto& bit : cube) {
              int port = relaxed_all.extra_port[bit.first];
              if (port >= 0) { group = model.inputs[port].group; break; }
            }
            int point = all_engines[t]->observed_point;
            if (group == "-" && point >= 0 && relaxed_all.observe_flop[point] <= -2)
              group = model.outputs[-relaxed_all.observe_flop[point] - 2].group;
            verdict[k] = "UO";
            detail[k] = group;
            continue;
          }
          if (internal == ABORTED) { verdict[k] = "AU"; detail[k] = "limit"; continue; }
          // what the test needs: a memory's contents or a non-scan flop, as source or as sink
          string source;
          for (auto& bit : cube2) {
            int node = relaxed_internal.variable_node[bit.first];
            int base = relaxed_internal.origin[node];
            if (bit.first < relaxed_internal.scan_variables || base < 0) continue;
            if (model.op[base] == MEMOUT) { source = "sram " + model.memories[model.node_memory_out[base]].name; break; }
            if (model.op[base] == STATE && source.empty()) source = "xsource " + model.flops[model.node_flop[base]].name;
          }
          int point = internal_engines[t]->observed_point;
          if (source.empty() && point >= 0) {
            int base = relaxed_internal.observe_base[point];
            for (auto& memory : model.memories)
              for (auto& pin : memory.pins)
                if (pin.second == base) source = "sram " + memory.name;
            for (auto& flop : model.flops)
              if (!flop.scan && flop.capture == base) source = "xsource " + flop.name;
          }
          if (source.empty()) source = "unresolved";
          verdict[k] = "MULTI";
          detail[k] = source;
        }
      });
    for (auto& worker : workers) worker.join();
    int redundant = 0, unobservable = 0;
    for (size_t k = 0; k < exhausted.size(); k++) {
      Fault& fault = faults[exhausted[k]];
      const V& shifting = constants.shift_low[model.sites[fault.site].node];
      bool shift_blind = fault.stuck ? (shifting.one & 1) && !(shifting.zero & 1) : (shifting.zero & 1) && !(shifting.one & 1);
      if (fault.shift_logic && !shift_blind && (verdict[k] == "RE" || verdict[k] == "UO")) {
        // the capture searches say nothing of the shift
        fault.cls = "AU";
        fault.detail = "shift";
        continue;
      }
      if (verdict[k] == "MULTI") {
        multi_candidates.push_back(exhausted[k]);
        candidate_reason[exhausted[k]] = detail[k];
        fault.cls = "AU";
        fault.detail = detail[k];
        continue;
      }
      fault.cls = verdict[k];
      fault.detail = detail[k];
      redundant += verdict[k] == "RE";
      unobservable += verdict[k] == "UO";
    }
    printf("relaxed searches: %zu faults, %d redundant, %d unobservable, %zu for multi-capture, %.1f s\n",
           exhausted.size(), redundant, unobservable, multi_candidates.size(), seconds_since(started));
    fflush(stdout);
  }

  // multi-capture patterns: write, read of the same word, capture of the read data
  Graph multi = build_graph(model, constants, "single", 3, "", STRICT);
  printf("graph multi: %d nodes, %d levels, %.1f s\n", multi.node_count(), max_level(multi), seconds_since(started));
  fflush(stdout);
  {
    vector<int> targets = multi_candidates;
    for (size_t k = 0; k < faults.size(); k++)
      if (faults[k].cls == "AU" && faults[k].detail == "limit" && !faults[k].clockish) targets.push_back((int)k);
    std::sort(targets.begin(), targets.end());
    vector<std::unique_ptr<Podem>> engines;
    for (int t = 0; t < options.threads; t++) engines.emplace_back(new Podem(multi));
    for (size_t begin = 0; begin < targets.size(); begin += 256 * options.threads) {
      vector<int> batch_targets;
      for (size_t k = begin; k < std::min(targets.size(), begin + 256 * options.threads); k++)
        if (faults[targets[k]].cls != "DT") batch_targets.push_back(targets[k]);
      vector<SearchResult> results(batch_targets.size());
      vector<vector<std::pair<int, uint8_t>>> cubes(batch_targets.size());
      std::atomic<size_t> next(0);
      vector<std::thread> workers;
      for (int t = 0; t < options.threads; t++)
        workers.emplace_back([&, t]() {
          while (true) {
            size_t k = next.fetch_add(1);
            if (k >= batch_targets.size()) break;
            const Fault& fault = faults[batch_targets[k]];
            results[k] = engines[t]->run(multi.site_nodes[fault.site], fault.stuck, options.limit, cubes[k]);
          }
        });
      for (auto& worker : workers) worker.join();
      vector<vector<int8_t>> open;
      for (size_t k = 0; k < batch_targets.size(); k++) {
        if (results[k] != FOUND) continue;
        bool placed = false;
        for (size_t p = 0; p < open.size() && !placed; p++) {
          bool fits = true;
          for (auto& bit : cubes[k])
            if (open[p][bit.first] >= 0 && open[p][bit.first] != bit.second) { fits = false; break; }
          if (!fits) continue;
          for (auto& bit : cubes[k]) open[p][bit.first] = bit.second;
          placed = true;
        }
        if (!placed) {
          open.push_back(vector<int8_t>(scan_flops, -1));
          for (auto& bit : cubes[k]) open.back()[bit.first] = bit.second;
        }
      }
      vector<Pattern> batch(open.size());
      for (size_t p = 0; p < open.size(); p++) {
        batch[p].kind = "multi";
        batch[p].captures = 3;
        fill_pattern(batch[p], open[p], options.seed * 1000003 + 100000 + serial++);
      }
      vector<const Pattern*> pointers;
      for (auto& p : batch) pointers.push_back(&p);
      vector<int> all_targets;
      for (size_t k = 0; k < faults.size(); k++)
        if (faults[k].cls == "ND" || faults[k].cls == "AU") all_targets.push_back((int)k);
      simulate_patterns(multi, pointers, 0, faults, all_targets, options.threads);
      for (auto& p : batch) patterns.push_back(p);
      printf("multi-capture batch: %zu faults, %zu patterns, %.1f s\n", batch_targets.size(), batch.size(),
             seconds_since(started));
      fflush(stdout);
    }
  }

  // static compaction: reverse order, then attribution in the final order
  auto graph_of = [&](const Pattern& pattern) -> const Graph& {
    if (pattern.kind == "reset") return reset_graphs.at(pattern.reset_port);
    if (pattern.kind == "multi") return multi;
    return single;
  };
  vector<int> credited;
  for (size_t k = 0; k < faults.size(); k++)
    if (faults[k].cls == "DT" && !faults[k].by_chain) credited.push_back((int)k);
  auto simulate_range = [&](const vector<int>& order, vector<int>& detections, const vector<int>& targets) {
    // consecutive patterns of one graph go together
    size_t start = 0;
    while (start < order.size()) {
      const Graph* graph = &graph_of(patterns[order[start]]);
      size_t end = start;
      vector<const Pattern*> pointers;
      while (end < order.size() && &graph_of(patterns[order[end]]) == graph && pointers.size() < 64) {
        pointers.push_back(&patterns[order[end]]);
        end++;
      }
      vector<int> counts(pointers.size(), 0);
      simulate_patterns(*graph, pointers, (int)start, faults, targets, options.threads, &counts);
      for (size_t k = 0; k < counts.size(); k++) detections[start + k] += counts[k];
      start = end;
    }
  };
  {
    for (int index : credited) { faults[index].cls = "ND"; faults[index].pattern = -1; }
    vector<int> order;
    for (size_t k = patterns.size() - 1; k >= 1; k--) order.push_back((int)k);
    vector<int> detections(order.size(), 0);
    simulate_range(order, detections, credited);
    vector<Pattern> kept;
    kept.push_back(patterns[0]);
    vector<Pattern> reversed_kept;
    for (size_t k = 0; k < order.size(); k++)
      if (detections[k] > 0) reversed_kept.push_back(patterns[order[k]]);
    // keep the kinds in their order: resets, singles, multis
    for (auto kind : {"reset", "single", "multi"})
      for (auto it = reversed_kept.rbegin(); it != reversed_kept.rend(); ++it)
        if (it->kind == kind) kept.push_back(*it);
    size_t before = patterns.size();
    patterns = kept;
    for (int index : credited) { faults[index].cls = "ND"; faults[index].pattern = -1; }
    vector<string> prior(faults.size());
    vector<int> everything;
    for (size_t k = 0; k < faults.size(); k++) {
      prior[k] = faults[k].cls;
      faults[k].possible = faults[k].chain_possible;
      if (faults[k].chain_possible) faults[k].possible_pattern = 0;
      if (faults[k].cls != "TI" && faults[k].cls != "BL" && faults[k].cls != "DT") everything.push_back((int)k);
    }
    vector<int> forward;
    for (size_t k = 1; k < patterns.size(); k++) forward.push_back((int)k);
    vector<int> forward_detections(forward.size(), 0);
    // patterns are numbered from 1 in the table; simulate_range numbers from 0 of the order
    size_t start = 0;
    while (start < forward.size()) {
      const Graph* graph = &graph_of(patterns[forward[start]]);
      size_t end = start;
      vector<const Pattern*> pointers;
      while (end < forward.size() && &graph_of(patterns[forward[end]]) == graph && pointers.size() < 64) {
        pointers.push_back(&patterns[forward[end]]);
        end++;
      }
      simulate_patterns(*graph, pointers, forward[start], faults, everything, options.threads);
      start = end;
    }
    int lost = 0;
    for (int index : credited)
      if (faults[index].cls != "DT") lost++;
    if (lost) fail("static compaction lost " + std::to_string(lost) + " detections");
    for (size_t k = 0; k < faults.size(); k++)
      if (faults[k].cls == "DT" && (prior[k] == "RE" || prior[k] == "UO"))
        fail("fault " + model.sites[faults[k].site].name + " was classed " + prior[k] + " and a pattern detects it");
    printf("static compaction: %zu patterns -> %zu, %.1f s\n", before, patterns.size(), seconds_since(started));
    fflush(stdout);
  }

  // classes for what is left
  for (auto& fault : faults) {
    if (fault.cls == "DT") continue;
    if (fault.possible) {
      fault.cls = "PT";
      fault.detail = "p" + std::to_string(fault.possible_pattern);
      continue;
    }
    if (fault.cls == "ND" && fault.clockish) fault.detail = "clock-network";
    if (fault.cls == "ND" && fault.detail.empty()) fault.detail = "not-searched";
  }
  for (auto& fault : faults)
    if (fault.cls == "DT") fault.detail = "p" + std::to_string(fault.pattern);

  // expected values and the table
  string table_path = options.out + "/patterns.txt";
  FILE* table = fopen(table_path.c_str(), "w");
  if (!table) fail("can't write " + table_path);
  fprintf(table, "# Stuck-at scan patterns, plain table; written by atpg/generate.py\n");
  fprintf(table, "table 1\n");
  fprintf(table, "chains %zu\n", model.chains.size());
  vector<int> offset;
  {
    int running = 0;
    for (auto& c : model.chains) {
      offset.push_back(running);
      running += c.length;
      fprintf(table, "chain %d %d %s %s\n", c.index, c.length, c.scan_in.c_str(), c.scan_out.c_str());
    }
  }
  {
    string setup = "setup reset";
    for (auto& port : model.inputs)
      if (port.role == "reset") setup += " " + port.name;
    fprintf(table, "%s\n", setup.c_str());
  }
  std::map<string, int> kinds;
  for (size_t begin = 0; begin < patterns.size();) {
    // group consecutive patterns of one graph
    size_t end = begin;
    const Graph* graph = nullptr;
    vector<const Pattern*> pointers;
    if (patterns[begin].kind == "chain") {
      end = begin + 1;
    } else {
      graph = &graph_of(patterns[begin]);
      while (end < patterns.size() && patterns[end].kind != "chain" && &graph_of(patterns[end]) == graph && pointers.size() < 64) {
        pointers.push_back(&patterns[end]);
        end++;
      }
    }
    vector<vector<V>> expected;
    if (graph) expected = expected_values(*graph, pointers);
    for (size_t k = begin; k < end; k++) {
      const Pattern& pattern = patterns[k];
      kinds[pattern.kind]++;
      fprintf(table, "pattern %zu %s\n", k, pattern.kind.c_str());
      for (size_t c = 0; c < model.chains.size(); c++) {
        string bits;
        for (int position = 0; position < model.chains[c].length; position++) bits += pattern.load[offset[c] + position] ? '1' : '0';
        fprintf(table, "load %zu %s\n", c, bits.c_str());
      }
      if (pattern.kind == "single" || pattern.kind == "multi") fprintf(table, "capture %d\n", pattern.captures);
      if (pattern.kind == "reset") fprintf(table, "reset %s\n", pattern.reset_port.c_str());
      for (size_t c = 0; c < model.chains.size(); c++) {
        string bits;
        for (int position = 0; position < model.chains[c].length; position++) {
          if (!graph) {
            bits += pattern.load[offset[c] + position] ? '1' : '0';
            continue;
          }
          const V& v = expected[k - begin][offset[c] + position];
          bool zero = v.zero & 1, one = v.one & 1;
          bits += zero && one ? 'X' : one ? '1' : '0';
        }
        fprintf(table, "expect %zu %s\n", c, bits.c_str());
      }
    }
    begin = end;
  }
  fprintf(table, "end\n");
  fclose(table);

  string faults_path = options.out + "/faults.txt";
  FILE* list = fopen(faults_path.c_str(), "w");
  if (!list) fail("can't write " + faults_path);
  fprintf(list, "# Stuck-at fault list, one line per uncollapsed fault; written by atpg/generate.py\n");
  fprintf(list, "# CLASS STUCK KIND SITE DETAIL\n");
  std::map<string, long> classes;
  for (auto& fault : faults) {
    const Site& site = model.sites[fault.site];
    string detail = fault.detail.empty() ? "-" : fault.detail;
    fprintf(list, "%s %d %s %s %s\n", fault.cls.c_str(), fault.stuck, site.kind.c_str(), site.name.c_str(), detail.c_str());
    classes[fault.cls]++;
  }
  fclose(list);

  string summary_path = options.out + "/engine.txt";
  FILE* summary = fopen(summary_path.c_str(), "w");
  if (!summary) fail("can't write " + summary_path);
  fprintf(summary, "threads %d\nseed %" PRIu64 "\nbacktrack_limit %ld\nseconds %.0f\n", options.threads, options.seed,
          options.limit, seconds_since(started));
  for (auto& kind : kinds) fprintf(summary, "patterns %s %d\n", kind.first.c_str(), kind.second);
  for (auto& entry : classes) fprintf(summary, "class %s %ld\n", entry.first.c_str(), entry.second);
  fclose(summary);
  printf("done: %zu patterns", patterns.size());
  for (auto& entry : classes) printf(", %s %ld", entry.first.c_str(), entry.second);
  printf(", %.1f s\n", seconds_since(started));
  return 0;
}
