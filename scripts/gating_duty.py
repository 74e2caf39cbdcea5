#!/usr/bin/env python3
"""Clock-gating measurement: enable duty of every tclk register group on the bench's workload, and what gating
each group could save at TT on the routed block's power table.

gating_duty.py instrument DIR
    reads DIR/regs.json and DIR/etu_flat.v (scripts/gating_regs.tcl) and writes DIR/etu_counted.v, the same
    netlist with one counter for each distinct load enable of a tclk flop, printed when the run ends, and
    DIR/bits.tsv, each flop bit with every name it has, its group, type, clock and enable counter
gating_duty.py table DIR LOG INSTANCES CLOCK_NETS GATE_UW OPEN_UW SINKS
    joins DIR/bits.tsv, the counts in the run's LOG, signoff's power table (power/instances.tsv) and the clock
    nets of the routed block (scripts/gating_clock_nets.tcl), and prints one row per register group: bits,
    enabled bits, enables, duty, flop power, the flops' share of their leaf buffers and leaf nets, and the
    saving at the group's duty net of the gates' power, with one gate for every SINKS flip-flops of an enable
    (the flow splits larger gates): GATE_UW microwatt per gate when closed (its clock pin and its share of the
    leaf that feeds it) plus OPEN_UW times its duty

A flop's enable is the condition under which its clock edge can change it: EN for $dffe and $sdffce, EN or the
synchronous clear for $sdffe (the clear wins over EN there); $dff and $sdff load every cycle. The saving of a
group is (1 - duty) x (clock-only flop power + leaf share) per enabled flop, less the gates' power. The
clock-only flop power is the median internal power of the block's flops whose output never switches on the
workload. Fails on a missing file, an unknown flop type, a counter missing from the log, a log without its
cycle count or a tclk flop of the block that matches no RTL bit.
"""
import collections
import csv
import json
import re
import statistics
import sys


def fail(message):
    sys.exit(f"gating_duty: {message}")


def bit_names(module):
    """Every name of every bit, and one preferred name (public, shortest hierarchy first)."""
    names = collections.defaultdict(list)
    best = {}
    for name, net in module["netnames"].items():
        width = len(net["bits"])
        offset = net.get("offset", 0)
        upto = net.get("upto", 0)
        for i, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            index = (offset + width - 1 - i) if upto else (offset + i)
            indexed = width > 1 or offset != 0
            names[bit].append(name + (f"[{index}]" if indexed else ""))
            key = (net.get("hide_name", 0), name.count("$"), len(name))
            if bit not in best or key < best[bit][0]:
                best[bit] = (key, "\\" + name + " " + (f"[{index}]" if indexed else ""), name)
    return names, best


def group_of(name):
    name = re.sub(r"^\$\\", "", name)
    name = re.sub(r"\$.*", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def instrument(folder):
    try:
        design = json.load(open(f"{folder}/regs.json"))
        netlist = open(f"{folder}/etu_flat.v").read()
    except OSError as error:
        fail(str(error))
    module = design["modules"]["etu"]
    names, best = bit_names(module)
    tclk = module["ports"]["tclk"]["bits"][0]

    def ref(bit):
        if bit in ("0", "1"):
            return "1'b" + bit
        if bit not in best:
            fail(f"bit {bit} has no name")
        return best[bit][1]

    # Clock gates: a flip-flop behind one is enabled by the gate's ENA
    gates = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"].startswith("ICG"):
            conn = cell["connections"]
            gates[conn["GCLK"][0]] = (conn["CLK"][0], conn["ENA"][0], cell_name)

    enables = {}
    rows = []
    for cell_name, cell in sorted(module["cells"].items()):
        kind = cell["type"]
        if "dff" not in kind and "dlatch" not in kind:
            continue
        if kind not in ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"):
            fail(f"unknown flop type {kind} of {cell_name}")
        conn = cell["connections"]
        clock_bit = conn["CLK"][0]
        gated = ""
        if clock_bit in gates:
            clock_bit, gate_enable, gated = gates[clock_bit]
        clock = "tclk" if clock_bit == tclk else best.get(clock_bit, (0, "", "?"))[2]
        expr = "1"
        if kind in ("$dffe", "$sdffe", "$sdffce"):
            pol = int(cell["parameters"]["EN_POLARITY"], 2)
            expr = ("" if pol else "!") + ref(conn["EN"][0])
            if kind == "$sdffe":
                spol = int(cell["parameters"]["SRST_POLARITY"], 2)
                expr = f"({expr}) || ({'' if spol else '!'}{ref(conn['SRST'][0])})"
        if gated:
            expr = ref(gate_enable) if expr == "1" else f"({ref(gate_enable)}) && ({expr})"
            kind = "gated " + kind
        index = -1
        if expr != "1" and clock == "tclk":
            index = enables.setdefault(expr, len(enables))
        q0 = conn["Q"][0]
        group = group_of(best[q0][2]) if q0 in best else group_of(cell_name)
        for bit in conn["Q"]:
            rows.append((group, kind, clock, index, cell_name, " ".join(names.get(bit, []))))

    count = max(len(enables), 1)
    lines = ["", "  // clock-gating measurement: one counter per distinct load enable (scripts/gating_duty.py)",
             f"  integer gating_count [0:{count - 1}];", "  integer gating_cycles;",
             "  initial begin", "    gating_cycles = 0;",
             f"    for (int i = 0; i < {count}; i++) gating_count[i] = 0;", "  end",
             "  always @(posedge tclk) begin", "    gating_cycles <= gating_cycles + 1;"]
    for expr, index in enables.items():
        lines.append(f"    if ({expr}) gating_count[{index}] <= gating_count[{index}] + 1;")
    lines += ["  end", "  final begin", '    $display("GATING cycles %0d", gating_cycles);',
              f'    for (int i = 0; i < {len(enables)}; i++) $display("GATING enable %0d %0d", i, gating_count[i]);',
              "  end", ""]
    head, tail = netlist.rsplit("endmodule", 1)
    open(f"{folder}/etu_counted.v", "w").write(head + "\n".join(lines) + "endmodule" + tail)
    with open(f"{folder}/bits.tsv", "w") as out:
        out.write("group\ttype\tclock\tenable\tcell\tnames\n")
        for row in rows:
            out.write("\t".join(map(str, row)) + "\n")
    print(f"gating_duty: {len(rows)} flop bits in {len({r[4] for r in rows})} cells, {len(enables)} distinct tclk enables")


def table(folder, log, instances, clock_nets, gate_uw, open_uw, sinks_per_gate):
    try:
        bits = list(csv.DictReader(open(f"{folder}/bits.tsv"), delimiter="\t"))
        text = open(log).read()
        power = {r["instance"]: r for r in csv.DictReader(open(instances), delimiter="\t")}
        clock_lines = [line.rstrip("\n").split("\t") for line in open(clock_nets)]
    except OSError as error:
        fail(str(error))
    found = re.search(r"^GATING cycles (\d+)$", text, re.M)
    if not found:
        fail(f"no cycle count in {log}")
    cycles = int(found.group(1))
    counts = {int(a): int(b) for a, b in re.findall(r"^GATING enable (\d+) (\d+)$", text, re.M)}
    by_name = {}
    for row in bits:
        for name in row["names"].split():
            by_name[name] = row
    flops, nets = [], {}
    for fields in clock_lines:
        if fields[0] == "flop":
            flops.append(fields[1:])
        elif fields[0] == "net":
            nets[fields[1]] = (fields[2].replace("\\", ""), int(fields[3]))
        else:
            fail(f"unparsed line in {clock_nets}: {fields}")

    def watts(name, column):
        if name not in power:
            fail(f"{name} not in {instances}")
        return float(power[name][column])

    quiet = [watts(f[0].replace("\\", ""), "internal_w") for f in flops
             if watts(f[0].replace("\\", ""), "switching_w") == 0.0]
    if not quiet:
        fail("no flop without output switching to take the clock-only power from")
    clock_only = statistics.median(quiet)
    groups = collections.OrderedDict()
    unmatched = []
    for name, master, _q, clk in flops:
        plain = name.replace("\\", "")
        rtl = re.sub(r"\$_[A-Z0-9_]+_$", "", plain)
        row = by_name.get(rtl)
        driver, sinks = nets.get(clk, ("", 0))
        leaf = watts(driver, "total_w") / sinks if driver in power and sinks else 0.0
        if row is None:
            unmatched.append(plain)
            key, index = ("(no RTL name: " + master + ")", "tclk"), -1
        else:
            key, index = (row["group"], row["clock"]), int(row["enable"])
        g = groups.setdefault(key, {"bits": 0, "enabled": 0, "off": 0.0, "flop": 0.0, "leaf": 0.0,
                                    "enables": set(), "kinds": set(), "per_enable": collections.Counter()})
        g["bits"] += 1
        g["flop"] += watts(plain, "total_w")
        g["leaf"] += leaf
        if row is not None:
            g["kinds"].add(row["type"])
        if index >= 0:
            if index not in counts:
                fail(f"enable {index} missing from {log}")
            duty = counts[index] / cycles
            g["enabled"] += 1
            g["off"] += (1 - duty) * (clock_only + leaf)
            g["enables"].add((index, duty))
            g["per_enable"][(index, duty)] += 1
    if [u for u in unmatched if not u.startswith("_")]:
        fail(f"{len(unmatched)} flops match no RTL bit, such as {unmatched[:3]}")
    print(f"# workload cycles {cycles}; clock-only flop power {clock_only * 1e6:.4f} uW (median of {len(quiet)} flops "
          f"whose output never switches); gate {gate_uw:.3f} uW closed + {open_uw:.3f} uW x duty, {sinks_per_gate} flops a gate")
    print("group\tclock\tbits\tenabled_bits\tgates\tduty\tflop_mw\tleaf_mw\tgross_saving_mw\tgate_mw\tnet_saving_mw\ttypes")
    total = collections.Counter()
    for (group, clock), g in sorted(groups.items(), key=lambda kv: -kv[1]["off"]):
        duty = (sum(d for _, d in g["enables"]) / len(g["enables"])) if g["enables"] else 1.0
        count = sum(-(-n // sinks_per_gate) for n in g["per_enable"].values())
        gates = sum(-(-n // sinks_per_gate) * (gate_uw + open_uw * d) * 1e-6 for (_, d), n in g["per_enable"].items())
        net = g["off"] - gates
        total.update({"bits": g["bits"], "enabled": g["enabled"], "flop": g["flop"], "leaf": g["leaf"],
                      "gross": g["off"], "gates": gates, "net": net, "count": count})
        print(f"{group}\t{clock}\t{g['bits']}\t{g['enabled']}\t{count}\t{duty:.4f}\t{g['flop'] * 1e3:.3f}\t"
              f"{g['leaf'] * 1e3:.3f}\t{g['off'] * 1e3:.3f}\t{gates * 1e3:.3f}\t{net * 1e3:.3f}\t{','.join(sorted(g['kinds']))}")
    print(f"total\t\t{total['bits']}\t{total['enabled']}\t{total['count']}\t\t{total['flop'] * 1e3:.3f}\t"
          f"{total['leaf'] * 1e3:.3f}\t{total['gross'] * 1e3:.3f}\t{total['gates'] * 1e3:.3f}\t{total['net'] * 1e3:.3f}\t")


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "instrument":
        instrument(sys.argv[2])
    elif len(sys.argv) == 9 and sys.argv[1] == "table":
        table(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5], float(sys.argv[6]), float(sys.argv[7]), int(sys.argv[8]))
    else:
        fail(__doc__)
