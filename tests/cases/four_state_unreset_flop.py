#!/usr/bin/env python3
# A partition netlist in which the flop behind rq_credit[0] keeps its power-up
# value: its D takes its own output back through an inverter, so it has neither
# reset nor load. tb/four_state/run_gates.sh must fail on it.
# usage: python3 tests/cases/four_state_unreset_flop.py NETLIST OUT [FLOP]
#   then SHARD_NETLIST=OUT bash tb/four_state/run_gates.sh fulmar_shard
import re
import sys

netlist = sys.argv[1]
output = sys.argv[2]
flop = sys.argv[3] if len(sys.argv) > 3 else r"\g_lane[0].u_lane/credit_reg"
text = open(netlist).read()

start = text.find(" " + flop + " ")
if start < 0:
    sys.exit(f"no flop {flop} in {netlist}")
end = text.index(");", start)
cell = text[start:end]

# net names are plain or escaped (a backslash up to a space)
net = r"(\\\S+ |[^)\s]+)"
output_net = re.search(r"\.QN\(" + net + r"\)", cell).group(1)
cell, count = re.subn(r"\.D\(" + net + r"\)", ".D(unreset_hold)", cell, count=1)
if count != 1:
    sys.exit(f"no D pin on {flop}")

text = text[:start] + cell + text[end:]
text = text.replace("\n wire ", "\n wire unreset_hold;\n wire ", 1)
text = text.replace("endmodule", f" INVx1_ASAP7_75t_R unreset_inverter (.A({output_net}), .Y(unreset_hold));\nendmodule", 1)
open(output, "w").write(text)
print(f"{flop}: D now holds its own output {output_net.strip()}")
