#!/usr/bin/env python3
# Usage: make_bad.py NETLIST OUT_DIR
import re
import sys

netlist_path, out_dir = sys.argv[1:3]
text = open(netlist_path).read()
flops = [m for m in re.finditer(r"^ SDFHx\d_ASAP7_75t_\w+ (\S+)\s+\(.*?\);", text, re.M | re.S)]
gates = [m for m in re.finditer(r"^ ICGx\d_ASAP7_75t_\w+ (\S+)\s+\(.*?\);", text, re.M | re.S)]
if len(flops) < 1000 or not gates:
    sys.exit(f"make_bad: {len(flops)} scan flops and {len(gates)} clock gates in {netlist_path}")


def rewrite(match, pin, net):
    """The netlist with one pin of one instance connected to net."""
    statement, count = re.subn(r"\." + pin + r"\([^()]*\)", "." + pin + "(" + net + ")", match.group(0))
    if count != 1:
        sys.exit(f"make_bad: no single {pin} pin on {match.group(1)}")
    return text[:match.start()] + statement + text[match.end():]


def write(name, content, change):
    with open(f"{out_dir}/{name}.v", "w") as handle:
        handle.write(content)
    print(f"{out_dir}/{name}.v: {change}")


# BAD NETLISTS
# Flops are taken well inside the file, so that they sit inside a chain.
flop = flops[1000]
write("link", rewrite(flop, "SI", "1'b0"), f"SI of {flop.group(1)} tied low")
flop = flops[2000]
write("scan_enable", rewrite(flop, "SE", "1'b0"), f"SE of {flop.group(1)} tied low")
gate = gates[0]
write("gate_enable", rewrite(gate, "SE", "1'b0"), f"SE of {gate.group(1)} tied low")

# One flop's D is left undriven and a flop is added off the chains, so that
# one run shows both the unknown and the share failing. The flop is taken on
# an ungated clock, since a gated one may hold its state at the capture.
flop = next(m for m in flops[3000:] if re.search(r"\.CLK\(clknet_leaf_\d+_clk(_regs)?\)", m.group(0)))
text = rewrite(flop, "D", "probe_open")
end = text.rindex("endmodule")
probe = " DFFHQNx1_ASAP7_75t_R probe_flop (.CLK(clk),\n    .D(rst_n),\n    .QN(probe_q));\n"
write("open_d_extra_flop", text[:end] + probe + text[end:],
      f"D of {flop.group(1)} left undriven, probe_flop added off the chains")
