# Worst shell and core paths of a made-up report
import json
import sys

sys.path.insert(0, "flow")
import report  # noqa: E402

case = sys.argv[1]
regions = [("registers", 0, 0, 10, 10, ["host.registers."])]


def net(launch, cell, port, delay):
    return {"event": f"posedge $glbnet${launch}", "net": f"{cell}_net", "driver": "x", "port": "Q", "sources": [],
            "endpoints": [{"cell": cell, "port": port, "event": f"posedge $glbnet${launch}", "delay": [delay, delay]}]}


nets = [net("core_clk", "host.registers.count_TRELLIS_FF_Q", "DI", 9.5),
        net("core_clk", "core.carriers[0].pipeline.a_TRELLIS_FF_Q", "DI", 8.0),
        net("tx_sclk", "frame_builder.b_TRELLIS_FF_Q", "DI", 12.0)]
critical = [{"from": "posedge $glbnet$core_clk", "to": "posedge $glbnet$core_clk", "path": [
    {"from": {"cell": "host.registers.base_TRELLIS_FF_Q"}, "to": {"cell": "host.registers.base_TRELLIS_FF_Q"}},
    {"from": {"cell": "host.registers.count_TRELLIS_FF_Q"}, "to": {"cell": "host.registers.count_TRELLIS_FF_Q"}}]}]
if case == "no-core-clock":
    nets = [nets[2]]
if case == "no-core-path":
    nets = [nets[0], nets[2]]
data = {"detailed_net_timings": nets, "critical_paths": critical}
lines = report.worst_paths(data, regions)
print("\n".join(lines))
expected = ["| worst ending in the shell | 9.50 | 105.26 | `host.registers.base_TRELLIS_FF_Q` | "
            "`host.registers.count_TRELLIS_FF_Q.DI` |",
            "| worst ending in the core | 8.00 | 125.00 | (not reported) | "
            "`core.carriers[0].pipeline.a_TRELLIS_FF_Q.DI` |"]
if lines[3:] != expected:
    sys.exit("worst paths differ from the expected table")
