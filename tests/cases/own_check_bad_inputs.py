"""Own checks against broken inputs"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "checks"))
sys.path.insert(0, os.path.join(HERE, "..", "scan_shift"))
import netlist  # noqa: E402
import chain_trace  # noqa: E402


def read(path):
    with open(path) as stream:
        return stream.read()


def write(path, text):
    with open(path, "w") as stream:
        stream.write(text)
    return path


def instance_span(text, instance):
    """Where a named instance stands in netlist text"""
    match = re.search(r"\s" + re.escape(instance) + r"\s+\(", text)
    if not match:
        raise RuntimeError(f"instance {instance} not found")
    return match.start(), text.find(";", match.start())


def replace_in_instance(text, instance, old, new):
    """Change one connection of a named instance in netlist text"""
    start, end = instance_span(text, instance)
    body = text[start:end]
    if old not in body:
        raise RuntimeError(f"{instance} has no connection {old}")
    return text[:start] + body.replace(old, new, 1) + text[end:]


def first_flops(path, top, chain, count):
    """Names of the first flops of a chain, in order"""
    tracer = chain_trace.Tracer(netlist.read([path]))
    module = tracer.modules[top]
    net = module.root(f"scan_in[{chain}]")
    flops = []
    while len(flops) < count:
        stages = tracer.next_stage(module, net)
        if len(stages) != 1 or stages[0][0] != "flop":
            raise RuntimeError(f"chain {chain} of {path} has no flop {len(flops) + 1}")
        flops.append(stages[0][1])
        net = tracer.output_net(module, stages[0][1], "QN")
    return flops


def cut_chain(source, target):
    """Leave the second flop of chain 0 with an open scan input"""
    second = first_flops(source, "xbs_group", 0, 2)[1]
    text = read(source)
    start, end = instance_span(text, second)
    connection = re.search(r"\.SI\([^)]*\)", text[start:end]).group()
    return write(target, replace_in_instance(text, second, connection, ".SI(scan_cut_open)"))


def swap_outputs(source, target):
    """Exchange the scan outputs of chains 0 and 1"""
    text = read(source)
    if "scan_out[0])" not in text or "scan_out[1])" not in text:
        raise RuntimeError(f"{source} drives no scan_out[0] and scan_out[1] from a cell")
    text = text.replace("scan_out[0])", "scan_out[@])").replace("scan_out[1])", "scan_out[0])")
    return write(target, text.replace("scan_out[@])", "scan_out[1])"))


def late_egress(source, target):
    """Delay every egress output of the plane by one register"""
    text = read(source)
    added = []
    count = 0

    def delay(match):
        nonlocal count
        count += 1
        early = f"late_egress_{count}"
        inverted = f"late_egress_{count}_n"
        added.append(f" DFFHQNx1_ASAP7_75t_R late_egress_flop_{count} (.CLK(clk), .D({early}), .QN({inverted}));\n"
                     f" INVx1_ASAP7_75t_R late_egress_inverter_{count} (.A({inverted}), .Y({match.group(2)}));\n")
        return f".{match.group(1)}({early})"

    text = re.sub(r"\.(Y)\((eg_(?:valid|first|data)\[\d+\])\)", delay, text)
    if count != 16 + 16 + 1024:
        raise RuntimeError(f"{count} egress output drivers found in {source}, 1056 expected")
    end = text.rfind("endmodule")
    return write(target, text[:end] + "".join(added) + text[end:])


def grown_die(source, target):
    """Widen the die by 10 um and leave everything else"""
    text = read(source)
    match = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text)
    if not match:
        raise RuntimeError(f"{source} has no rectangular DIEAREA")
    wider = f"DIEAREA ( {match.group(1)} {match.group(2)} ) ( {int(match.group(3)) + 10000} {match.group(4)} ) ;"
    return write(target, text[:match.start()] + wider + text[match.end():])


def moved_partition(source, target):
    """Move the north-east partition 2 um further east"""
    text = read(source)
    match = re.search(r"(- u_group2 xbs_group \+ FIXED \( )(\d+) (\d+)( \))", text)
    if not match:
        raise RuntimeError(f"{source} places no u_group2")
    moved = f"{match.group(1)}{int(match.group(2)) + 2000} {match.group(3)}{match.group(4)}"
    return write(target, text[:match.start()] + moved + text[match.end():])


def slvt_everywhere(source, target):
    """Take every regular-threshold cell to SLVT"""
    text = read(source)
    section = text.find("COMPONENTS")
    end = text.find("END COMPONENTS")
    body = re.sub(r"(\w+_ASAP7_75t_)R\b", r"\1SL", text[section:end])
    return write(target, text[:section] + body + text[end:])


def tighter_clock(source, target):
    """Constraints with the core clock at 600 ps"""
    text = read(source)
    if "create_clock -name clk -period 1111" not in text:
        raise RuntimeError(f"{source} has no 1111 ps clk")
    return write(target, text.replace("create_clock -name clk -period 1111", "create_clock -name clk -period 600"))


def pins_on_m5(source, target):
    """The partition's abstract with its M6 supply pins moved to M5"""
    text = read(source)
    supply = re.compile(r"(  PIN (VDD|VSS)\n.*?  END \2\n)", re.S)
    count = 0

    def lower(match):
        nonlocal count
        count += 1
        return match.group(1).replace("LAYER M6 ;", "LAYER M5 ;")

    text = supply.sub(lower, text)
    if count != 2:
        raise RuntimeError(f"{source} has {count} of the supply pins VDD and VSS")
    return write(target, text)


def power_table(layout_path, target, watts=1e-6):
    """A power table in the form of the sign-off's power run, with every component of a layout at one power"""
    text = read(layout_path)
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    names = re.findall(r"^\s*- (\S+) (\S+)", text[start:end], re.M)
    if not names:
        raise RuntimeError(f"{layout_path} has no components")
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    rows += [f"{name.replace(chr(92), '')}\t{cell}\t0.0\t0.0\t0.0\t{watts}" for name, cell in names]
    return write(target, "\n".join(rows) + "\n")


def resized_cell(source, target):
    """A power table whose first instance has another cell, as after a change of the layout"""
    header, first, rest = read(source).split("\n", 2)
    fields = first.split("\t")
    fields[1] = "BUFx24_ASAP7_75t_R"
    return write(target, "\n".join([header, "\t".join(fields), rest]))


def pin_currents(lef_path, folder, shift_um=0.0, skip=None):
    """Resistor currents in the form of the sign-off's drop analysis: one resistor below the middle of each M6
    supply pin of an abstract, its node moved by shift_um, and none below the pin numbered skip"""
    text = read(lef_path)
    os.makedirs(folder, exist_ok=True)
    for net in ("VDD", "VSS"):
        match = re.search(rf"  PIN {net}\n(.*?)  END {net}\n", text, re.S)
        if not match:
            raise RuntimeError(f"{lef_path} has no pin {net}")
        rows = ["Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"]
        for index, layer_block in enumerate(re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", match.group(1))):
            if index == skip:
                continue
            x1, y1, x2, y2 = map(float, layer_block)
            x = (x1 + x2) / 2
            y = (y1 + y2) / 2 + shift_um
            rows.append(f"M6,{x:.4f},{y:.4f},M5,{x:.4f},{y:.4f},1.000e-02")
        write(os.path.join(folder, f"{net}.current.csv"), "\n".join(rows) + "\n")
    return folder


def empty_parasitics(path, design):
    """A parasitics file that names no net of the design"""
    return write(path, f'''*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DATE "0"
*VENDOR "none"
*PROGRAM "none"
*VERSION "1.0"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*D_NET no_such_net 0
*CONN
*END
''')


def ir_report(path, name, drops, run=True, text=None):
    """A sign-off report in the form that the sign-off command writes"""
    items = [{"name": f"drop/{net}", "status": "pass",
              "text": text or f"{value:.5g} % (at most 5), {value * 7:.3g} mV at some_cell (10, 20)"}
             for net, value in drops.items()]
    report = {"name": name, "verdict": "OPEN", "not_run": [] if run else ["ir"],
              "figures": {}, "checks": {"ir": {"status": "pass", "items": items}} if run else {}}
    return write(path, json.dumps(report, indent=1))


def main():
    parser = argparse.ArgumentParser(description="Run each own check on inputs that must fail")
    parser.add_argument("--make", required=True, help="make command that knows the checks")
    parser.add_argument("--work", required=True)
    parser.add_argument("--stage", default="final", help="stage of the layouts to break: placed or final")
    options = parser.parse_args()
    work = options.work
    os.makedirs(work, exist_ok=True)
    group = f"build/xbs_group/out/{options.stage}"
    plane = f"build/xbs_plane/out/{options.stage}"
    missing = os.path.join(work, "no_such_file")
    for path in (group + ".v", group + ".def", plane + ".v", plane + ".def", "constraints/xbs_plane.sdc",
                 "build/xbs_group/out/xbs_group.lef"):
        if not os.path.isfile(path):
            print(f"own check cases: FAIL: {path} is missing, so no broken copy can be made")
            return 1
    stage = f"CHECK_STAGE={options.stage}"
    # Workload power of every instance of the plane and a current through
    # every supply pin of the partition, for the top's drop
    group_lef = "build/xbs_group/out/xbs_group.lef"
    ir_table = power_table(plane + ".def", os.path.join(work, "plane_power.tsv"))
    ir_currents = pin_currents(group_lef, os.path.join(work, "pin_currents"))
    ir_inputs = [f"IR_TOP_POWER_TABLE={ir_table}", f"IR_TOP_PIN_CURRENTS={ir_currents}"]
    flat = ["FLAT_CORNER=slow", f"FLAT_GROUP_NETLIST={group}.v", f"FLAT_PLANE_NETLIST={plane}.v",
            "FLAT_PARASITICS=none", "FLAT_CLOCKS=ideal", "FLAT_TOP_SLACK_NS=0", "FLAT_PATHS=3"]

    # Broken copies of the inputs, each with the target, its settings and
    # the lines that must report the fault
    print(f"own check cases: writing broken inputs in {work}", flush=True)
    cases = [
        ("cut-chain", "scan-shift",
         ["NAME=xbs_group", f"SCAN_NETLISTS={cut_chain(group + '.v', os.path.join(work, 'cut_chain.v'))}",
          f"SCAN_WORK={work}/cut_chain"],
         [r"scan trace: chain 0: FAIL", r"scan shift: chain 0: FAIL"]),
        ("swapped-outputs", "scan-shift",
         ["NAME=xbs_group", f"SCAN_NETLISTS={swap_outputs(group + '.v', os.path.join(work, 'swapped.v'))}",
          f"SCAN_WORK={work}/swapped"],
         [r"scan trace: chain 0: FAIL: .* ends on scan_out\[1\]", r"scan shift: chain 0: FAIL"]),
        ("scan-missing-netlist", "scan-shift",
         ["NAME=xbs_group", f"SCAN_NETLISTS={missing}.v", f"SCAN_WORK={work}/missing"],
         [r"scan trace: FAIL: cannot read"]),
        ("tight-clock", "flat-timing",
         flat + [f"FLAT_SDC={tighter_clock('constraints/xbs_plane.sdc', os.path.join(work, 'tight.sdc'))}"],
         [r"flat timing: setup: FAIL"]),
        ("flat-missing-parasitics", "flat-timing",
         flat + ["FLAT_PARASITICS=spef", f"FLAT_GROUP_SPEF={missing}.spef", f"FLAT_PLANE_SPEF={missing}.spef"],
         [r"flat timing: FAIL: .*no_such_file.spef is missing"]),
        ("flat-empty-parasitics", "flat-timing",
         flat + ["FLAT_PARASITICS=spef",
                 f"FLAT_GROUP_SPEF={empty_parasitics(os.path.join(work, 'empty_group.spef'), 'xbs_group')}",
                 f"FLAT_PLANE_SPEF={empty_parasitics(os.path.join(work, 'empty_plane.spef'), 'xbs_plane')}"],
         [r"flat timing: parasitics: FAIL \(\d+ loaded drivers unannotated"]),
        ("flat-missing-figure", "flat-timing",
         flat + [f"FLAT_TOP_SLACK_NS=no figure in {missing}"],
         [r"flat timing: FAIL: the top's own setup slack .* is not a number"]),
        ("late-egress", "latency",
         [f"LATENCY_NETLISTS={late_egress(plane + '.v', os.path.join(work, 'late_egress.v'))} {group}.v",
          f"LATENCY_WORK={work}/late_egress"],
         [r"latency: FAIL: cell 0: grant to first egress beat 10 cycles"]),
        ("latency-missing-netlist", "latency",
         [f"LATENCY_NETLISTS={missing}.v {group}.v", f"LATENCY_WORK={work}/latency_missing"],
         [r"latency: FAIL: .*no_such_file.v is missing"]),
        ("grown-die", "utilization",
         [stage, f"UTILIZATION_LAYOUT={grown_die(group + '.def', os.path.join(work, 'grown_die.def'))}"],
         [r"utilization: outline: FAIL"]),
        ("utilization-missing-layout", "utilization",
         [stage, f"UTILIZATION_LAYOUT={missing}.def"],
         [r"utilization: FAIL: cannot read"]),
        ("wide-channel", "channels",
         [stage, f"CHANNELS_LAYOUT={moved_partition(plane + '.def', os.path.join(work, 'wide_channel.def'))}"],
         [r"channels: u_group0 and u_group2: FAIL \(vertical channel 13.970 um"]),
        ("channels-missing-layout", "channels",
         [stage, f"CHANNELS_LAYOUT={missing}.def"],
         [r"channels: FAIL: cannot read"]),
        ("slvt-everywhere", "threshold",
         [stage, f"LAYOUT.xbs_group={slvt_everywhere(group + '.def', os.path.join(work, 'slvt.def'))}"],
         [r"threshold: xbs_group: FAIL", r"threshold: xbs_plane: FAIL"]),
        ("ir-over", "ir-sum",
         ["IR_REPORTS=" + " ".join([ir_report(os.path.join(work, "ir_group.json"), "xbs_group", {"VDD": 0.7, "VSS": 0.5}),
                                    ir_report(os.path.join(work, "ir_plane.json"), "xbs_plane", {"VDD": 2.4, "VSS": 1.2})])],
         [r"ir sum: VDD: FAIL \(0.700 \+ 2.400 = 3.100%", r"ir sum: VSS: ok"]),
        ("ir-not-run", "ir-sum",
         ["IR_REPORTS=" + " ".join([ir_report(os.path.join(work, "ir_group.json"), "xbs_group", {"VDD": 0.7, "VSS": 0.5}),
                                    ir_report(os.path.join(work, "ir_none.json"), "xbs_plane", {}, run=False)])],
         [r"ir sum: FAIL: the ir check was not run"]),
        ("ir-unreadable", "ir-sum",
         ["IR_REPORTS=" + " ".join([ir_report(os.path.join(work, "ir_group.json"), "xbs_group", {"VDD": 0.7, "VSS": 0.5}),
                                    ir_report(os.path.join(work, "ir_text.json"), "xbs_plane", {"VDD": 1.0},
                                              text="about one percent")])],
         [r"ir sum: FAIL: .* cannot read drop/VDD"]),
        ("ir-top-overload", "ir-top",
         [stage, "IR_TOP_PARTITION_MW=1000", f"IR_TOP_WORK={work}/ir_top_overload"] + ir_inputs,
         [r"ir top: VDD: FAIL \(", r"ir top: VSS: FAIL \("]),
        ("ir-top-no-power", "ir-top",
         [stage, f"IR_TOP_PARTITION_MW=no figure power_mw in {missing}.json", f"IR_TOP_WORK={work}/ir_top_no_power"]
         + ir_inputs,
         [r"ir top: FAIL: the partition's power .* is not a number"]),
        ("ir-top-no-crossings", "ir-top",
         [stage, "IR_TOP_PARTITION_MW=100", f"IR_TOP_WORK={work}/ir_top_no_crossings",
          f"GROUP_LEF={pins_on_m5('build/xbs_group/out/xbs_group.lef', os.path.join(work, 'pins_on_m5.lef'))}"]
         + ir_inputs,
         [r"ir top: FAIL: u_group0: no M7 strap of VDD crosses its 0 M6 pins"]),
        ("ir-top-bad-limit", "ir-top",
         [stage, "IR_TOP_PARTITION_MW=100", "IR_TOP_LIMIT=3%", f"IR_TOP_WORK={work}/ir_top_bad_limit"] + ir_inputs,
         [r"ir top: FAIL: the limit '3%' is not a number"]),
        ("ir-top-missing-layout", "ir-top",
         [stage, "IR_TOP_PARTITION_MW=100", f"IR_TOP_LAYOUT={missing}.def", f"IR_TOP_WORK={work}/ir_top_missing"]
         + ir_inputs,
         [r"ir top: FAIL: .*no_such_file.def is missing"]),
        ("ir-top-no-activity", "ir-top",
         [stage, "IR_TOP_PARTITION_MW=100", f"IR_TOP_WORK={work}/ir_top_no_activity",
          f"IR_TOP_POWER_TABLE={missing}.tsv", f"IR_TOP_PIN_CURRENTS={ir_currents}"],
         [r"ir top: FAIL: .*no_such_file.tsv is missing"]),
        ("ir-top-other-activity", "ir-top",
         [stage, "IR_TOP_PARTITION_MW=100", f"IR_TOP_WORK={work}/ir_top_other_activity",
          f"IR_TOP_POWER_TABLE={power_table(group + '.def', os.path.join(work, 'group_power.tsv'))}",
          f"IR_TOP_PIN_CURRENTS={ir_currents}"],
         [r"ir top: FAIL: \d+ instances of the layout have no power in .*group_power.tsv"]),
        ("ir-top-resized-activity", "ir-top",
         [stage, "IR_TOP_PARTITION_MW=100", f"IR_TOP_WORK={work}/ir_top_resized_activity",
          f"IR_TOP_POWER_TABLE={resized_cell(ir_table, os.path.join(work, 'resized_power.tsv'))}",
          f"IR_TOP_PIN_CURRENTS={ir_currents}"],
         [r"ir top: FAIL: .*resized_power.tsv gives another cell to 1 instances of the layout"]),
        ("ir-top-no-pin-currents", "ir-top",
         [stage, "IR_TOP_PARTITION_MW=100", f"IR_TOP_WORK={work}/ir_top_no_pin_currents",
          f"IR_TOP_POWER_TABLE={ir_table}", f"IR_TOP_PIN_CURRENTS={missing}"],
         [r"ir top: FAIL: .*no_such_file/VDD.current.csv is missing"]),
        ("ir-top-moved-pin-currents", "ir-top",
         [stage, "IR_TOP_PARTITION_MW=100", f"IR_TOP_WORK={work}/ir_top_moved_pin_currents",
          f"IR_TOP_POWER_TABLE={ir_table}",
          f"IR_TOP_PIN_CURRENTS={pin_currents(group_lef, os.path.join(work, 'moved_pin_currents'), shift_um=1.0)}"],
         [r"ir top: FAIL: .*VDD.current.csv: the M6 node at \(\S+, \S+\) lies on no VDD pin of xbs_group"]),
        ("ir-top-pin-without-current", "ir-top",
         [stage, "IR_TOP_PARTITION_MW=100", f"IR_TOP_WORK={work}/ir_top_pin_without_current",
          f"IR_TOP_POWER_TABLE={ir_table}",
          f"IR_TOP_PIN_CURRENTS={pin_currents(group_lef, os.path.join(work, 'short_pin_currents'), skip=3)}"],
         [r"ir top: FAIL: .*VDD.current.csv: no current enters the grid from the VDD pin at \("]),
        ("ir-over-own-top", "ir-sum",
         ["IR_REPORTS=" + " ".join([ir_report(os.path.join(work, "ir_group.json"), "xbs_group", {"VDD": 0.7, "VSS": 0.5}),
                                    write(os.path.join(work, "ir_top_drops.json"),
                                          json.dumps({"name": "xbs_plane", "drops": {"VDD": 2.4, "VSS": 1.2}}))])],
         [r"ir sum: VDD: FAIL \(0.700 \+ 2.400 = 3.100%", r"ir sum: VSS: ok"]),
        ("ir-missing-report", "ir-sum",
         [f"IR_REPORTS={os.path.join(work, 'ir_group.json')} {missing}.json"],
         [r"ir sum: FAIL: cannot read"]),
    ]

    # The same reading of two sound reports must pass, since no sign-off
    # run with the ir check exists to try it on
    sound = ("ir-sound", "ir-sum",
             ["IR_REPORTS=" + " ".join([ir_report(os.path.join(work, "ir_group_sound.json"), "xbs_group",
                                                  {"VDD": 0.6, "VSS": 0.4}),
                                        ir_report(os.path.join(work, "ir_plane_sound.json"), "xbs_plane",
                                                  {"VDD": 2.1, "VSS": 1.9})])],
             [r"ir sum: VDD: ok \(0.600 \+ 2.100 = 2.700%", r"ir sum: VSS: ok \(0.400 \+ 1.900 = 2.300%"])

    # Run each case: it must fail and print its lines
    missed = 0
    for name, target, settings, expected in cases + [sound]:
        log = os.path.join(work, f"{name}.log")
        command = shlex.split(options.make) + [target] + settings
        with open(log, "w") as stream:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
        text = read(log)
        absent = [pattern for pattern in expected if not re.search(pattern, text)]
        should_fail = name != "ir-sound"
        if (status != 0) == should_fail and not absent:
            print(f"own check case {name}: {'caught by' if should_fail else 'passed'} {target}", flush=True)
        else:
            print(f"own check case {name}: MISSED, {target} exited {status}"
                  f"{', without ' + repr(absent[0]) if absent else ''} (see {log})", flush=True)
            missed += 1
    total = len(cases) + 1
    print(f"own check cases: {total - missed} of {total} as expected")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
