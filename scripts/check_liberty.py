#!/usr/bin/env python3
"""Compare the block's timing model with the flat routed block, one boundary path of each port group."""

import argparse
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_ports  # noqa: E402

# port groups, as the functional constraints budget them
GROUPS = [
    ("ingress", "in", "ing_valid ing_data[*] ing_be[*] ing_last ing_addr[*] ing_rid[*] ing_ro ing_fence"),
    ("ingress", "out", "ing_ready"),
    ("egress", "in", "egr_ready"),
    ("egress", "out", "egr_valid egr_data[*] egr_be[*] egr_last egr_addr[*] egr_rid[*] egr_ro egr_tag[*]"),
    ("completion", "in", "cpl_valid cpl_tag[*]"),
    ("completion", "out", "cpl_ready"),
    ("pass-through", "in", "pt_in[*]"),
    ("pass-through", "out", "pt_out[*]"),
    ("ahb", "in", "ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready"),
    ("ahb", "out", "ahb_hrdata[*] ahb_hreadyout ahb_hresp"),
]
KINDS = {"in": ("setup", "hold"), "out": ("max", "min")}

# Each figure leaves out the port budget, the reference pin and the clock uncertainty, which differ
# between the two sessions, and keeps what the model stands for.
#   setup  data path from the port plus the endpoint's setup time, less the capture clock's latency
#   hold   capture clock latency plus the endpoint's hold time, less the data path from the port
#   max, min  latest and earliest arrival at the output after the launching clock edge
MEASURE = r"""
proc figure_of {end kind} {
    set path [$end path]
    set data [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
    switch $kind {
        setup {return [expr {$data + [$end margin] - [$end target_clk_delay]}]}
        hold {return [expr {[$end target_clk_delay] + [$end margin] - $data}]}
        default {return [$end data_arrival_time]}
    }
}

proc measure {label kind ports {pick 0}} {
    set delay [expr {$kind in {setup max} ? "max" : "min"}]
    if {$kind in {setup hold}} {
        set ends [find_timing_paths -from [get_ports $ports] -path_delay $delay -group_path_count 1]
    } else {
        set ends [find_timing_paths -to [get_ports $ports] -path_delay $delay -group_path_count 1]
    }
    if {[llength $ends] == 0} {
        puts "FIGURE $label $kind - - none"
        return
    }
    set end [lindex $ends 0]
    set path [$end path]
    if {$kind in {setup hold}} {
        set port [get_full_name [[$path start_path] pin]]
    } else {
        set port [get_full_name [$end pin]]
    }
    set value [expr {[figure_of $end $kind] * 1e12}]
    puts [format "FIGURE %s %s %s %s %.3f" $label $kind $port [get_full_name [$end pin]] $value]
}
"""


def libraries(kit, corner):
    cells = sorted(Path(kit, "lib").glob(f"asap7sc7p5t_*_{corner}_nldm_*.lib"))
    if not cells:
        raise FileNotFoundError(f"no {corner} cell libraries in {kit}/lib")
    return [str(path) for path in cells] + [f"{kit}/lib/fakeram7_128x64.lib", f"{kit}/lib/fakeregfile_64x64.lib"]


def prelude(kit, corner, threads):
    lines = [f"set_thread_count {threads}"]
    lines += [f"read_liberty {path}" for path in libraries(kit, corner)]
    lines.append(f"read_lef {kit}/lef/asap7_tech_1x_201209.lef")
    lines += [f"read_lef {path}" for path in sorted(Path(kit, "lef").glob("asap7sc7p5t_28_*_1x_*.lef"))]
    lines += [f"read_lef {kit}/lef/fakeram7_128x64.lef", f"read_lef {kit}/lef/fakeregfile_64x64.lef"]
    return lines


def wrapper_netlist(netlist, path):
    ports = netlist_ports.ports(Path(netlist).read_text(), "oaken_ha")
    if not ports:
        raise ValueError(f"{netlist}: oaken_ha has no ports")
    lines = ["module oaken_ha_wrapper (" + ", ".join(name for _, _, name in ports) + ");"]
    for direction, width, name in ports:
        bus = f" [{width - 1}:0]" if width > 1 else ""
        lines.append(f"  {direction}{bus} {name};")
    connections = ", ".join(f".{name}({name})" for _, _, name in ports)
    lines.append(f"  oaken_ha u_block ({connections});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def run(sta, script, log, timeout):
    with open(log, "w") as out:
        try:
            status = subprocess.run(shlex.split(sta) + [str(script)], stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"{script} ran over {timeout} s, see {log}")
    text = Path(log).read_text()
    if status != 0 or "DONE" not in text:
        raise RuntimeError(f"{script} ended with {status}, see {log}")
    figures = {}
    for line in text.splitlines():
        if line.startswith("FIGURE "):
            parts = line.split()
            if len(parts) != 7:
                raise RuntimeError(f"{log}: unparsed line: {line}")
            _, group, direction, kind, port, endpoint, value = parts
            figures[(group, direction, kind)] = (port, endpoint, None if value == "none" else float(value))
    return figures


def flat_session(arguments, corner, folder):
    spef = Path(arguments.spef_dir, f"oaken_ha_{corner.lower()}.spef")
    lines = prelude(arguments.kit, corner, arguments.threads)
    lines += [f"read_verilog {arguments.netlist}", "link_design oaken_ha", "set ::clock_tree_built 1",
              f"read_sdc {arguments.sdc}", f"read_spef {spef}", MEASURE]
    for group, direction, ports in GROUPS:
        for kind in KINDS[direction]:
            lines.append(f"measure {{{group} {direction}}} {kind} {{{ports}}}")
    lines.append('puts "DONE"')
    script = Path(folder, f"flat_{corner}.tcl")
    script.write_text("\n".join(lines) + "\n")
    return run(arguments.sta, script, Path(folder, f"flat_{corner}.log"), arguments.timeout)


def model_session(arguments, corner, folder, chosen, model):
    wrapper = Path(folder, "oaken_ha_wrapper.v")
    wrapper_netlist(arguments.netlist, wrapper)
    lines = prelude(arguments.kit, corner, arguments.threads)
    lines += [f"read_lef {arguments.lef}", f"read_liberty {model}", f"read_verilog {wrapper}",
              "link_design oaken_ha_wrapper", "set ::clock_tree_built 1", f"read_sdc {arguments.sdc}", MEASURE]
    for (group, direction, kind), (port, _, value) in chosen.items():
        if value is not None:
            lines.append(f"measure {{{group} {direction}}} {kind} {{{port}}}")
    lines.append('puts "DONE"')
    script = Path(folder, f"model_{corner}.tcl")
    script.write_text("\n".join(lines) + "\n")
    return run(arguments.sta, script, Path(folder, f"model_{corner}.log"), arguments.timeout)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--lib-dir", required=True, help="folder of oaken_ha_CORNER.lib")
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE", help="model in place of the built one")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--spef-dir", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--sta", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    models = {corner: Path(arguments.lib_dir, f"oaken_ha_{corner.lower()}.lib") for corner in arguments.corners}
    for replacement in arguments.lib:
        corner, _, path = replacement.partition("=")
        models[corner] = Path(path)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    rows = []
    faults = []
    for corner in arguments.corners:
        for path in (models[corner], arguments.lef, arguments.netlist, arguments.sdc,
                     Path(arguments.spef_dir, f"oaken_ha_{corner.lower()}.spef")):
            if not Path(path).is_file():
                print(f"CHECK handoff_liberty: FAIL cannot run: no {path}")
                return 1
        try:
            flat = flat_session(arguments, corner, out)
            model = model_session(arguments, corner, out, flat, models[corner])
        except (RuntimeError, OSError, ValueError) as error:
            print(f"CHECK handoff_liberty: FAIL cannot run at {corner}: {error}")
            return 1
        for group, direction, ports in GROUPS:
            for kind in KINDS[direction]:
                key = (group, direction, kind)
                label = f"{corner} {group} {direction} {kind}"
                if key not in flat or flat[key][2] is None:
                    faults.append(f"{label}: the flat block has no path")
                    continue
                port, _, flat_ps = flat[key]
                if key not in model or model[key][2] is None:
                    faults.append(f"{label}: the model has no path from or to {port}")
                    rows.append((corner, f"{group} {direction}", kind, port, flat_ps, None, None))
                    continue
                model_ps = model[key][2]
                difference = model_ps - flat_ps
                rows.append((corner, f"{group} {direction}", kind, port, flat_ps, model_ps, difference))
                if abs(difference) > arguments.tolerance_ps:
                    faults.append(f"{label} at {port}: model {model_ps:.1f} ps, flat {flat_ps:.1f} ps, "
                                  f"{difference:+.1f} ps")

    table = [f"{'corner':6} {'group':17} {'check':5} {'port':18} {'flat ps':>9} {'model ps':>9} {'diff ps':>8}"]
    for corner, group, kind, port, flat_ps, model_ps, difference in rows:
        model_text = "-" if model_ps is None else f"{model_ps:9.1f}"
        difference_text = "-" if difference is None else f"{difference:+8.1f}"
        table.append(f"{corner:6} {group:17} {kind:5} {port:18} {flat_ps:9.1f} {model_text:>9} {difference_text:>8}")
    (out / "figures.txt").write_text("\n".join(table) + "\n")
    print("\n".join(table))
    for fault in faults:
        print(f"handoff_liberty: {fault}")
    compared = sum(1 for row in rows if row[5] is not None)
    expected = len(arguments.corners) * sum(len(KINDS[direction]) for _, direction, _ in GROUPS)
    rule = f"within {arguments.tolerance_ps:g} ps"
    if faults:
        print(f"CHECK handoff_liberty: FAIL {len(faults)} of {expected} figures not {rule} "
              f"at {' '.join(arguments.corners)}, {out / 'figures.txt'}")
        return 1
    worst = max(rows, key=lambda row: abs(row[6]))
    print(f"CHECK handoff_liberty: PASS {compared} figures {rule} at {' '.join(arguments.corners)}, "
          f"worst {worst[6]:+.1f} ps ({worst[0]} {worst[1]} {worst[2]} {worst[3]}), {out / 'figures.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
