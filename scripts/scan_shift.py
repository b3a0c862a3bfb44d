#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

TOP = "motion_estimator"
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
WALK = 64


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, text):
        self.text = text
        body = text.split(f"module {TOP}", 1)[1].split("endmodule", 1)[0]
        self.ports = []
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                self.ports.append((direction, width or "", clean(name)))
        self.alias = {}
        for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
            self.alias[clean(left)] = clean(right)
        self.instances = {}
        self.driver = {}
        statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        for master, name, connections in statement.findall(body):
            if master in ("input", "output", "wire", "assign", "module"):
                continue
            pins = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S)}
            name = clean(name)
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def clock_root(self, net, memo):
        start = net
        path = []
        for _ in range(200):
            net = self.resolve(net)
            if net in memo:
                root = memo[net]
                break
            path.append(net)
            if net not in self.driver:
                root = net
                break
            inst, _pin = self.driver[net]
            master, pins = self.instances[inst]
            if BUFFER.match(master) or INVERTER.match(master):
                net = pins.get("A", "")
            elif CLOCK_GATE.match(master):
                net = pins.get("CLK", "")
            else:
                root = f"{master} {inst}"
                break
        else:
            root = "loop"
        for visited in path:
            memo[visited] = root
        memo[start] = root
        return root

    def trace(self, chain):
        target = f"scan_in[{chain}]"
        net = self.resolve(f"scan_out[{chain}]")
        flops = []
        inversions = 0
        limit = len(self.instances)
        while True:
            if net == target:
                return {"flops": flops[::-1], "inversions": inversions, "end": None}
            if re.fullmatch(r"\d*'[bh][0-9a-fA-F]+", net):
                return {"flops": flops[::-1], "inversions": inversions, "end": f"constant {net}"}
            if net not in self.driver:
                return {"flops": flops[::-1], "inversions": inversions, "end": f"undriven net {net}"}
            inst, pin = self.driver[net]
            master, pins = self.instances[inst]
            if SCAN_FLOP.match(master) and pin == "QN":
                flops.append(inst)
                inversions += 1
                net = self.resolve(pins.get("SI", ""))
            elif BUFFER.match(master):
                net = self.resolve(pins.get("A", ""))
            elif INVERTER.match(master):
                inversions += 1
                net = self.resolve(pins.get("A", ""))
            else:
                return {"flops": flops[::-1], "inversions": inversions, "end": f"{master} {inst}"}
            if len(flops) > limit:
                return {"flops": flops[::-1], "inversions": inversions, "end": "loop"}


def prbs(seed, count):
    state = seed & 0x7FFFFFFF or 1
    bits = []
    for _ in range(count):
        feedback = ((state >> 30) ^ (state >> 27)) & 1
        state = ((state << 1) | feedback) & 0x7FFFFFFF
        bits.append(feedback)
    return bits


def pattern(chain, longest):
    walking_one = [1] + [0] * (WALK - 1)
    walking_zero = [0] + [1] * (WALK - 1)
    return walking_one + walking_zero + prbs(0x1F2E3D4C + 7919 * chain, longest + WALK)


def write_bench(netlist, work, chains, edges, cfg_divide):
    connections = []
    for direction, width, name in netlist.ports:
        if name == "scan_out":
            connections.append(f"    .{name}({name})")
        elif direction != "input":
            connections.append(f"    .{name}()")
        elif name in ("core_clk", "cfg_clk", "scan_in"):
            connections.append(f"    .{name}({name})")
        elif name in ("core_rst_n", "cfg_rst_n", "scan_enable"):
            connections.append(f"    .{name}(1'b1)")
        else:
            connections.append(f"    .{name}('0)")
    count = len(chains)
    on_cfg = "".join("1" if chain["clock"] == "cfg_clk" else "0" for chain in reversed(chains))
    bench = f"""module scan_shift_tb (
  input logic core_clk,
  input logic cfg_clk
);
  logic [{count - 1}:0] scan_in;
  wire [{count - 1}:0] scan_out;
  logic [{count - 1}:0] on_cfg = {count}'b{on_cfg};
  logic [{count - 1}:0] patterns [{edges}];
  int dump;
  int core_edge = 0;
  int cfg_edge = 0;

  {TOP} dut (
{(","+chr(10)).join(connections)}
  );

  initial begin
    $readmemb("{work}/patterns.mem", patterns);
    dump = $fopen("{work}/scan_out.txt", "w");
    scan_in = patterns[0];
  end

  // each falling edge samples scan_out after the last rising edge and sets up the next bit
  always @(negedge core_clk) begin
    for (int chain = 0; chain < {count}; chain++) begin
      if (!on_cfg[chain]) begin
        $fwrite(dump, "%0d %0d %0d\\n", chain, core_edge, scan_out[chain]);
        if (core_edge + 1 < {edges}) scan_in[chain] = patterns[core_edge + 1][chain];
      end
    end
    core_edge = core_edge + 1;
    if (core_edge >= {edges} && cfg_edge >= {edges}) begin
      $fclose(dump);
      $finish;
    end
  end

  always @(negedge cfg_clk) begin
    for (int chain = 0; chain < {count}; chain++) begin
      if (on_cfg[chain]) begin
        $fwrite(dump, "%0d %0d %0d\\n", chain, cfg_edge, scan_out[chain]);
        if (cfg_edge + 1 < {edges}) scan_in[chain] = patterns[cfg_edge + 1][chain];
      end
    end
    cfg_edge = cfg_edge + 1;
  end
endmodule
"""
    # clocks in half periods of core_clk; cfg_clk follows a core_clk rise as the SoC's divider does
    main = f"""#include "Vscan_shift_tb.h"
#include "verilated.h"

int main(int argc, char** argv) {{
  VerilatedContext context;
  context.commandArgs(argc, argv);
  Vscan_shift_tb bench{{&context}};
  const long divide = {cfg_divide};
  const long steps = 2 * divide * {edges + 4};
  bench.core_clk = 0;
  bench.cfg_clk = 0;
  bench.eval();
  for (long step = 0; step < steps && !context.gotFinish(); ++step) {{
    bench.core_clk = step % 2 == 0;
    bench.eval();
    if (step % (2 * divide) == 0) {{
      bench.cfg_clk = 1;
      bench.eval();
    }} else if (step % (2 * divide) == divide) {{
      bench.cfg_clk = 0;
      bench.eval();
    }}
  }}
  bench.final();
  return context.gotFinish() ? 0 : 1;
}}
"""
    (work / "scan_shift_main.cpp").write_text(main)
    (work / "scan_shift_tb.sv").write_text(bench)


def prepare(arguments):
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    text = Path(arguments.netlist).read_text()
    netlist = Netlist(text)

    width = next((port[1] for port in netlist.ports if port[2] == "scan_in"), None)
    if width is None:
        sys.exit("scan_shift: the netlist has no scan_in port")
    match = re.match(r"\[(\d+):(\d+)\]", width)
    count = int(match.group(1)) - int(match.group(2)) + 1 if match else 1

    # self-test: tie the SI pin of the middle flop of one chain low
    if arguments.cut is not None:
        flops = netlist.trace(arguments.cut)["flops"]
        if len(flops) < 3:
            sys.exit(f"scan_shift: chain {arguments.cut} is too short to cut")
        victim = flops[len(flops) // 2]
        escaped = re.escape(victim if re.fullmatch(r"[A-Za-z_][\w$]*", victim) else "\\" + victim)
        statement = re.compile(r"(^\s*SDFH\w*\s+" + escaped + r"\s*\(.*?\.SI\()([^)]*)(\))", re.M | re.S)
        text, replaced = statement.subn(lambda found: found.group(1) + "1'b0" + found.group(3), text, count=1)
        if replaced != 1:
            sys.exit(f"scan_shift: could not re-tie the SI pin of {victim}")
        netlist = Netlist(text)
        print(f"self-test: SI of {victim}, flop {len(flops) // 2 + 1} of chain {arguments.cut}, tied low")
    (work / "netlist.v").write_text(text)

    # chains from the netlist
    memo = {}
    chains = []
    owner = {}
    for chain in range(count):
        traced = netlist.trace(chain)
        roots = {netlist.clock_root(netlist.instances[flop][1].get("CLK", ""), memo) for flop in traced["flops"]}
        for flop in traced["flops"]:
            owner.setdefault(flop, []).append(chain)
        chains.append({
            "chain": chain,
            "length": len(traced["flops"]),
            "inverted": traced["inversions"] % 2,
            "end": traced["end"],
            "clock": sorted(roots)[0] if len(roots) == 1 else ("none" if not roots else "mixed"),
            "clocks": sorted(roots),
        })
    scan_flops = [name for name, (master, _pins) in netlist.instances.items() if SCAN_FLOP.match(master)]
    outside = [name for name in scan_flops if name not in owner]
    shared = [name for name, members in owner.items() if len(members) > 1]

    longest = max(chain["length"] for chain in chains)
    patterns = [pattern(chain, longest) for chain in range(count)]
    edges = len(patterns[0]) + longest + 8
    with open(work / "patterns.mem", "w") as memory:
        for edge in range(edges):
            bits = [patterns[chain][edge] if edge < len(patterns[chain]) else 0 for chain in range(count)]
            memory.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    write_bench(netlist, work, chains, edges, arguments.cfg_divide)

    summary = {
        "chains": chains,
        "edges": edges,
        "pattern_length": len(patterns[0]),
        "scan_flops": len(scan_flops),
        "outside": outside[:20],
        "outside_count": len(outside),
        "shared_count": len(shared),
        "cfg_divide": arguments.cfg_divide,
    }
    (work / "chains.json").write_text(json.dumps(summary, indent=1))
    print(f"netlist: {len(netlist.instances)} cells, {len(scan_flops)} scan flops, {count} chains, longest {longest}")


def judge(arguments):
    work = Path(arguments.work)
    summary = json.loads((work / "chains.json").read_text())
    outputs = {}
    dump = work / "scan_out.txt"
    if dump.exists():
        for line in dump.read_text().split("\n"):
            if line.strip():
                chain, edge, value = (int(field) for field in line.split())
                outputs.setdefault(chain, {})[edge] = value
    span = summary["pattern_length"]
    failed = 0
    print(f"{'chain':>5}  {'clock':<8} {'netlist':>7} {'shifted':>7}  {'polarity':<22} result")
    for chain in summary["chains"]:
        index = chain["chain"]
        sent = pattern(index, max(entry["length"] for entry in summary["chains"]))
        seen = outputs.get(index, {})
        measured = None
        polarity = None
        # scan_out after edge e carries the bit applied before edge e - (length - 1)
        for delay in range(summary["edges"] - span + 1):
            window = [seen.get(delay + offset) for offset in range(span)]
            if None in window:
                break
            if window == sent:
                measured, polarity = delay + 1, 0
                break
            if window == [1 - bit for bit in sent]:
                measured, polarity = delay + 1, 1
                break
        problems = []
        if chain["end"]:
            problems.append(f"netlist trace stops at {chain['end']} after {chain['length']} flops")
        if len(chain["clocks"]) > 1:
            problems.append("flops on clocks " + ", ".join(chain["clocks"]))
        if not seen:
            problems.append("no simulation output")
        elif measured is None:
            problems.append("pattern not found at scan_out")
        elif measured != chain["length"]:
            problems.append(f"shifts through {measured} flops, the netlist has {chain['length']}")
        elif polarity != chain["inverted"]:
            problems.append("polarity differs from the netlist's count of inversions")
        expected = "inverted" if chain["inverted"] else "true"
        observed = "-" if polarity is None else ("inverted" if polarity else "true")
        result = "PASS" if not problems else "FAIL " + "; ".join(problems)
        failed += bool(problems)
        print(f"{index:>5}  {chain['clock']:<8} {chain['length']:>7} {measured if measured else '-':>7}  "
              f"{expected + ' / ' + observed:<22} {result}")
    if summary["outside_count"]:
        failed += 1
        print(f"FAIL {summary['outside_count']} scan flops on no chain, for example {', '.join(summary['outside'][:3])}")
    if summary["shared_count"]:
        failed += 1
        print(f"FAIL {summary['shared_count']} scan flops on more than one chain")
    chained = sum(chain["length"] for chain in summary["chains"])
    print(f"{chained} of {summary['scan_flops']} scan flops on {len(summary['chains'])} chains, "
          f"{span}-bit pattern per chain, polarity expected from the netlist / seen at scan_out")
    print(f"SCAN_SHIFT {'FAIL' if failed else 'PASS'} {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    preparing = commands.add_parser("prepare")
    preparing.add_argument("netlist")
    preparing.add_argument("work")
    preparing.add_argument("--cut", type=int)
    preparing.add_argument("--cfg-divide", type=int, default=2)
    judging = commands.add_parser("judge")
    judging.add_argument("work")
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
        return 0
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
