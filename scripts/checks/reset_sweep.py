#!/usr/bin/env python3
"""Gate-level sweep of the rst_n fall across one clk cycle, with the layout's delays.

What the sweep cannot show: Icarus turns no setup, hold, recovery or removal
violation into X, and it has no metastability. A register whose input
changes inside its setup and hold window takes the old or the new value, as
the annotated delays order the two events, and the check passes it. Static
timing and the recovery and removal checks of the synchronizer cells cover
that window, and the case of a metastable first carry flop (a load one edge
later) is not simulated. The partitions run without delays, and a delay
path counts from the input that changed last.
"""

import argparse
import json
import os
import re
import shutil
import sys
import time
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from four_state import (MACRO_MODELS, PLATFORM, ROOT, SEQUENTIAL_DELAY, CheckError, check_links, fail,  # noqa: E402
                        need_file, run)
from four_state import FLAVOURS, kit_models  # noqa: E402

TOOL = "reset_sweep"
HERE = os.path.join(ROOT, "scripts", "checks")
CORNERS = {"SS": "slow", "FF": "fast"}

# The SDF's maximum delays at the slow corner and its minimum at the fast one
CHOICE = {"SS": 2, "FF": 0}

# Fall points across one clk cycle (ps after a rising edge at the port)
PERIOD_PS = 909
STEP_PS = 20

# Suffix of a net renamed because an instance has its name, and prefix of
# the partitions' untimed cell models
NET_SUFFIX = "_net"
ZERO_DELAY = "zero_delay_"

# Registers judged at every point, found by name in the netlist. The output
# buffer's head register drives out_valid, and synthesis names it after the
# port when it has no other load.
JUDGED = [
    ("core_reset", [r"u_reset_control\.core_reset\b"], 1),
    ("feat_ready_q", [r"u_feat_intake\.ready_q\b"], 0),
    ("guide_ready_q", [r"u_guide_intake\.ready_q\b"], 0),
    ("head_valid", [r"u_output_buffer\.head_valid\b", r"u_output_buffer\.out_valid\b"], 0),
]
ACKNOWLEDGE = ("reset_ack", [r"u_reset_control\.reset_ack\b"], 1)
CARRY_SECOND = [r"u_reset_control\.request_held\b"]
SYNCHRONIZER_SECOND = [r"u_core_reset_sync\.u_second$"]

MACRO_CELLS = ("dcn_sampler", "fakeram_256x128", "fakeram7_128x64", "fakeregfile_64x64", "fakeram7_256x32")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)


def timed_kit_models(path):
    """Cell models of every flavour whose delays are instance parameters.

    Each input pin passes through a wire delay (parameter PIN_WIRE), and each
    path of the cell's specify block, kept once without condition or edge,
    has rise and fall delays (SOURCE_TARGET_RISE and _FALL) that count from
    the pin, wire included, as Icarus counts a path from its source's last
    change. The timing checks go, since Icarus does not run them. The wire
    is a plain delayed assign and not a generate branch, because Icarus
    elaborates a generate block in each of some 50,000 instances for hours.
    """
    sources = [os.path.join(PLATFORM, "verilog", "stdcell", name)
               for name in sorted(os.listdir(os.path.join(PLATFORM, "verilog", "stdcell")))
               if re.match(r"asap7sc7p5t_.*\.v$", name)]
    sources.append(os.path.join(PLATFORM, "verilog", "stdcell", "empty.v"))
    for source in sources:
        need_file(source, "the platform's cell Verilog")

    primitives = {}
    modules = []
    arcs = {}
    for source in sources:
        with open(source) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.S | re.M):
            name, body = match.groups()
            specify = re.search(r"^\s*specify\b(.*?)^\s*endspecify", body, re.S | re.M)
            paths = plain_paths(name, specify.group(1)) if specify else []
            body = re.sub(r"^\s*// Timing\b.*", "\n", body, flags=re.S | re.M)
            inputs = [pin for line in re.findall(r"^\s*input\s+([^;]*);", body, re.M)
                      for pin in line.replace(",", " ").split()]
            header, _, rest = body.partition(";")
            lines = rest.split("\n")
            for pin in inputs:
                lines = [line if re.match(r"\s*(input|output)\b", line) else
                         re.sub(rf"\b{pin}\b", f"arrived_{pin}", line) for line in lines]
            rest = "\n".join(lines)
            inner = ""
            links = ""
            for pin in inputs:
                inner += (f"\tparameter real {pin}_WIRE = 0.0;\n\twire arrived_{pin};\n"
                          f"\tassign #({pin}_WIRE) arrived_{pin} = {pin};\n")
                if re.search(rf"\bdelayed_{pin}\b", rest):
                    links += f"\tassign delayed_{pin} = arrived_{pin};\n"
            timing = ""
            if paths:
                for source_pin, target, delay in paths:
                    inner += (f"\tparameter real {source_pin}_{target}_RISE = {delay};\n"
                              f"\tparameter real {source_pin}_{target}_FALL = {delay};\n")
                timing = "\tspecify\n" + "".join(
                    f"\t\t({source_pin} => {target}) = ({source_pin}_{target}_RISE, {source_pin}_{target}_FALL);\n"
                    for source_pin, target, _ in paths) + "\tendspecify\n"
            base = re.match(r"(\w+)_ASAP7_75t_R$", name)
            names = [f"{base.group(1)}_ASAP7_75t_{flavour}" for flavour in FLAVOURS] if base else [name]
            declarations = re.match(r"((?:\s*(?:input|output)\b[^;]*;)*)(.*)$", rest, re.S)
            for copy in names:
                modules.append(f"module {copy}{header};{declarations.group(1)}\n{inner}{declarations.group(2)}"
                               f"{links}{timing}endmodule")
                arcs[copy] = ({(source_pin, target) for source_pin, target, _ in paths}, set(inputs))
    if not modules:
        raise CheckError(f"no cell module found in {PLATFORM}/verilog/stdcell")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(f"// Generated by scripts/checks/reset_sweep.py from {PLATFORM}/verilog/stdcell\n")
        handle.write("`timescale 1ns/1ps\n")
        handle.write("\n".join(list(primitives.values()) + modules) + "\n")
    return arcs


def zero_delay_partition(netlist, target, models):
    """A copy of the partition's netlist on cell models without delays.

    The partitions run without delays, as in the four-state check, so their
    cells take the untimed models of four_state.py under the prefix
    ZERO_DELAY. That keeps some 100,000 instances free of specify paths.
    """
    kit_models(models + ".plain")
    with open(models + ".plain") as handle:
        plain = handle.read()
    os.remove(models + ".plain")
    plain = re.sub(r"^primitive\s+\w+.*?^endprimitive\n?", "", plain, flags=re.S | re.M)
    cells = set(re.findall(r"^module\s+(\w+)", plain, re.M))
    if not cells:
        raise CheckError("no untimed cell model written")
    plain = re.sub(r"^module\s+(\w+)", rf"module {ZERO_DELAY}\1", plain, flags=re.M)
    with open(models, "w") as handle:
        handle.write(plain)

    with open(netlist) as handle:
        text = handle.read()
    count = 0

    def rename(match):
        nonlocal count
        if match.group(2) not in cells:
            return match.group(0)
        count += 1
        return f"{match.group(1)}{ZERO_DELAY}{match.group(2)}{match.group(3)}"

    text = re.sub(r"^(\s*)([A-Za-z_]\w*)(\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\()", rename, text, flags=re.M)
    if not count:
        raise CheckError(f"no kit cell found in {os.path.relpath(netlist, ROOT)}")
    with open(target, "w") as handle:
        handle.write(text)
    return count


def plain_paths(cell, specify):
    """The specify block's paths without condition or edge, each pin pair once, with its default delay."""
    kept = []
    for statement in specify.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.startswith("$"):
            continue
        statement = re.sub(r"^ifnone\s*", "", statement)
        if statement.startswith("if"):
            depth = 0
            for position, character in enumerate(statement):
                depth += {"(": 1, ")": -1}.get(character, 0)
                if character == ")" and depth == 0:
                    break
            statement = statement[position + 1:].strip()
        path = re.match(r"\(\s*(?:posedge\s+|negedge\s+)?(\w+)\s*=>\s*(?:\(\s*(\w+)\s*[+-]?:.*\)|(\w+))\s*\)\s*=",
                        statement)
        if not path:
            raise CheckError(f"{cell}: a specify statement that this check cannot read: {statement}")
        source, target = path.group(1), path.group(2) or path.group(3)
        delay = SEQUENTIAL_DELAY if re.match(r"(DFF|SDF|DHL|DLL)", cell) and target in ("Q", "QN") else "0.0"
        if (source, target) not in [(kept_source, kept_target) for kept_source, kept_target, _ in kept]:
            kept.append((source, target, delay))
    return kept


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


def read_instances(text):
    """Instance name to (cell, {pin: net text}) of a flat structural netlist."""
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net for pin, net in CONNECTION.findall(body)}
        instances[plain_name(name)] = (cell, pins, match.start(3), match.end(3))
    return instances


def plain_instances(text, instances):
    """The netlist with every instance name a plain identifier of its own.

    Icarus rejects an instance that has a net's name, so any such instance
    is renamed. Escaped names are made
    plain as well, so that the bench reaches every register by a plain path.
    Returns the text and the map of old to new names.
    """
    nets = {plain_name(name) for name in
            re.findall(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)", text, re.M)}
    renamed = {}
    taken = set(instances) | nets
    edits = []
    for match in INSTANCE.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        old = plain_name(match.group(2))
        if not match.group(2).startswith("\\") and old not in nets:
            continue
        new = re.sub(r"\W", "_", old)
        while new in taken:
            new += "_cell"
        taken.add(new)
        renamed[old] = new
        edits.append((match.start(2), match.end(2), new))
    pieces = []
    last = 0
    for start, end, new in edits:
        pieces.append(text[last:start])
        pieces.append(new)
        last = end
    pieces.append(text[last:])
    return "".join(pieces), renamed


def find_one(instances, label, patterns, register=True):
    for pattern in patterns:
        found = [name for name, (cell, pins, _, _) in instances.items()
                 if re.match(pattern, name) and (not register or "CLK" in pins)]
        if len(found) > 1:
            raise CheckError(f"{label}: {len(found)} registers match {pattern} ({', '.join(found[:4])})")
        if found:
            return found[0]
    raise CheckError(f"{label}: no register in the netlist matches {' or '.join(patterns)}")


def probes(instances):
    """Judged registers and the acknowledgement: name, instance, output pin, level under reset."""
    found = []
    for label, patterns, reset_value in JUDGED + [ACKNOWLEDGE]:
        name = find_one(instances, label, patterns)
        cell, pins, _, _ = instances[name]
        output = "QN" if "QN" in pins else "Q"
        if output not in pins:
            raise CheckError(f"{label}: register {name} ({cell}) has no Q or QN pin connected")
        level = reset_value ^ (output == "QN")
        found.append((label, name, output, level))
    return found


def write_probes(path, found):
    with open(path, "w") as handle:
        handle.write("// Registers under test, found in the netlist by scripts/checks/reset_sweep.py\n")
        handle.write(f"localparam int PROBES = {len(found)};\n")
        for index, (label, name, output, level) in enumerate(found):
            handle.write(f"assign probe_clock[{index}] = dut.{name}.CLK;\n")
            handle.write(f"assign probe_value[{index}] = dut.{name}.{output};\n")
        handle.write("initial begin\n")
        for index, (label, name, output, level) in enumerate(found):
            handle.write(f"  probe_label[{index}] = \"{label}\";\n")
            handle.write(f"  probe_reset_level[{index}] = 1'b{level};\n")
        handle.write("end\n")
        for task, action in (("force_away", "force"), ("release_away", "release")):
            handle.write(f"task automatic {task}(input int index);\n  case (index)\n")
            for index, (label, name, output, level) in enumerate(found):
                value = f" = 1'b{1 - level}" if action == "force" else ""
                handle.write(f"    {index}: {action} dut.{name}.{output}{value};\n")
            handle.write("  endcase\nendtask\n")


def bypass_mutation(text, instances):
    """The request taken from the synchronizer's output, past the carry.

    Every functional load of the carry's second flip-flop (its scan path
    aside) is moved onto an inverter of the synchronizer's second stage, so
    that the request is that output AND the acknowledgement, as before the
    carry was added. Returns the netlist text and the moved pins.
    """
    held = find_one(instances, "request carry", CARRY_SECOND)
    synchronizer = find_one(instances, "core reset synchronizer", SYNCHRONIZER_SECOND)
    held_net = instances[held][1].get("QN")
    sync_net = instances[synchronizer][1].get("QN")
    if not held_net or not sync_net:
        raise CheckError("the carry or the synchronizer has no QN net to mutate")
    moved = []
    edits = []
    for name, (cell, pins, start, end) in instances.items():
        if name == held:
            continue
        hits = [pin for pin, net in pins.items() if net == held_net and pin != "SI"]
        if not hits:
            continue
        body = text[start:end]
        for pin in hits:
            body, count = re.subn(rf"\.{pin}\s*\(\s*{re.escape(held_net)}\s*\)", f".{pin}(reset_sweep_bypass_n)", body)
            if count != 1:
                raise CheckError(f"mutation: pin {pin} of {name} could not be moved")
            moved.append((name, pin))
        edits.append((start, end, body))
    if not moved:
        raise CheckError(f"mutation: the carry's output {held_net} has no functional load")
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    cell = "INVx1_ASAP7_75t_R"
    header = text.index(";", text.index("module dcn_top")) + 1
    footer = text.index("\nendmodule", header) + 1
    inverter = f" {cell} reset_sweep_bypass (.A({sync_net} ),\n    .Y(reset_sweep_bypass_n));\n"
    text = text[:header] + "\n wire reset_sweep_bypass_n;\n" + text[header:footer] + inverter + text[footer:]
    return text, held, moved


def read_sdf(path, choice):
    """Cell arcs and wire delays (ns) of an SDF from OpenSTA, one value of each triple.

    Returns {instance: {(source, target): [rise, fall]}} from the plain IOPATH
    of each kit cell's arc (the conditional ones, the timing checks and the
    macros' arcs are left out), and
    {(instance, pin): delay} of the wires into cell and macro pins, the larger
    of rise and fall.
    """
    def value(text):
        values = text.split(":")
        if len(values) not in (1, 3):
            raise CheckError(f"{os.path.relpath(path, ROOT)}: a delay that this check cannot read: ({text})")
        picked = values[0] if len(values) == 1 else values[choice] or values[2 - choice] or values[1]
        return float(picked) / 1000.0 if picked else None

    arcs = {}
    wires = {}
    instance = None
    macro = False
    condition = False
    timescale = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("(TIMESCALE"):
                timescale = stripped
            elif stripped.startswith("(CELLTYPE"):
                macro = stripped.split('"')[1] in MACRO_CELLS
            elif stripped.startswith("(INSTANCE"):
                instance = stripped[len("(INSTANCE"):].rstrip(")").strip().replace("\\", "")
            elif stripped.startswith("(COND"):
                condition = "(IOPATH" not in stripped
            elif stripped.startswith("(IOPATH"):
                if condition or macro:
                    condition = False
                    continue
                match = re.match(r"\(IOPATH\s+(?:\((?:posedge|negedge)\s+(\w+)\)|(\w+))\s+(\w+)\s+\(([^)]*)\)\s*"
                                 r"(?:\(([^)]*)\))?\)$", stripped)
                if not match:
                    raise CheckError(f"{os.path.relpath(path, ROOT)}: an arc that this check cannot read: {stripped}")
                rise = value(match.group(4)) if match.group(4) else None
                fall = value(match.group(5)) if match.group(5) else None
                if match.group(5) is None:
                    fall = rise
                rise = fall if rise is None else rise
                fall = rise if fall is None else fall
                arcs.setdefault(instance, {})[(match.group(1) or match.group(2), match.group(3))] = [rise, fall]
            elif stripped.startswith("(INTERCONNECT"):
                match = re.match(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+\(([^)]*)\)\s*(?:\(([^)]*)\))?\)$", stripped)
                if not match:
                    raise CheckError(f"{os.path.relpath(path, ROOT)}: a wire that this check cannot read: {stripped}")
                sink, slash, pin = match.group(2).replace("\\", "").rpartition("/")
                delays = [value(text) for text in match.groups()[2:] if text]
                if slash and any(delay is not None for delay in delays):
                    wires[(sink, pin)] = max(delay for delay in delays if delay is not None)
    if timescale != "(TIMESCALE 1ps)":
        raise CheckError(f"{os.path.relpath(path, ROOT)}: time scale {timescale}, where this check reads 1ps")
    if not arcs:
        raise CheckError(f"{os.path.relpath(path, ROOT)} holds no cell arc")
    return arcs, wires


def annotate(text, instances, renamed, models, arcs, wires, insertion_ns, dropped):
    """The netlist with each kit cell's delays as parameters, and the partitions' clocks delayed.

    Icarus's $sdf_annotate looks each name up along the whole top scope, so
    on this flat top it ran past 20 minutes before the first clock edge. The
    SDF's values are therefore written into the netlist as instance
    parameters, each arc's delay with its input wire added. The partitions
    run without delays, so each partition clock pin gets its wire and the
    partition's own insertion delay in front of it. Wires to the pins in
    dropped (a mutant's moved pins) are left out.
    """
    counts = {"cells": 0, "arcs": 0, "wires": 0, "unknown_arcs": 0, "partition_clocks": 0}
    original = {new: old for old, new in renamed.items()}
    edits = []
    declared = []
    extra = []
    for new_name, (cell, pins, start, end) in instances.items():
        name = original.get(new_name, new_name)
        if re.match(r"u_sampler_\d+$", name) and cell == "dcn_sampler":
            net = pins.get("clk")
            if not net:
                raise CheckError(f"{name} has no clock connected")
            delay = wires.get((name, "clk"), 0.0) + insertion_ns
            declared.append(f" wire reset_sweep_{name}_clk;\n")
            extra.append(f" assign #({delay:.6f}) reset_sweep_{name}_clk = {net};\n")
            body, count = re.subn(rf"\.clk\s*\(\s*{re.escape(net)}\s*\)", f".clk(reset_sweep_{name}_clk)",
                                  text[start:end])
            if count != 1:
                raise CheckError(f"the clock pin of {name} could not be moved")
            edits.append((start, end, None, body))
            counts["partition_clocks"] += 1
            continue
        if cell not in models:
            continue
        paths, inputs = models[cell]
        settings = {}
        wire = {pin: (0.0 if (name, pin) in dropped else wires.get((name, pin), 0.0)) for pin in inputs}
        for pin in inputs:
            if wire[pin] >= 0.0005:
                settings[f"{pin}_WIRE"] = wire[pin]
                counts["wires"] += 1
        for (source, target), (rise, fall) in arcs.get(name, {}).items():
            if (source, target) not in paths:
                counts["unknown_arcs"] += 1
                continue
            settings[f"{source}_{target}_RISE"] = rise + wire.get(source, 0.0)
            settings[f"{source}_{target}_FALL"] = fall + wire.get(source, 0.0)
            counts["arcs"] += 1
        if not settings:
            continue
        counts["cells"] += 1
        edits.append((start, end, ", ".join(f".{key}({value:.6f})" for key, value in settings.items()), None))
    pieces = []
    last = 0
    for start, end, parameters, body in sorted(edits):
        if body is not None:
            pieces.append(text[last:start])
            pieces.append(body)
            last = end
            continue
        head = text.rfind("\n", 0, start) + 1
        match = re.match(r"(\s*[A-Za-z_]\w*)(\s+)", text[head:start])
        pieces.append(text[last:head])
        pieces.append(f"{match.group(1)} #({parameters}){match.group(2)}")
        last = head + match.end()
    pieces.append(text[last:])
    text = "".join(pieces)
    header = text.index(";", text.index("module dcn_top")) + 1
    footer = text.index("\nendmodule", header) + 1
    text = text[:header] + "\n" + "".join(declared) + text[header:footer] + "".join(extra) + text[footer:]
    return text, counts


def separate_spef_names(source, target):
    """A copy of the SPEF in which no net has the name of an instance.

    The top's hold padding names its buffers and the nets that they drive
    with one prefix and one counter, so a net can carry the name of another
    buffer. OpenSTA reads a
    node of such a net (name:index) as a pin of that instance, fails to find
    it, and drops the node, which leaves the net without its resistance and
    wire delay. Such nets get the suffix NET_SUFFIX here, and reset_sweep.tcl
    renames them the same way in the database before it reads the copy.
    Returns the number of nets renamed.
    """
    mapped = {}
    nets = set()
    with open(source) as handle:
        in_map = False
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and line[1:2].isdigit():
                index, _, name = line.strip().partition(" ")
                mapped.setdefault(name, []).append(index)
            elif line.startswith("*D_NET"):
                in_map = False
                nets.add(line.split()[1])
    renamed = {index for name, indices in mapped.items() if len(indices) > 1
               for index in indices if index in nets}
    with open(source) as handle, open(target, "w") as out:
        in_map = False
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and line[1:2].isdigit():
                index, _, name = line.rstrip("\n").partition(" ")
                if index in renamed:
                    line = f"{index} {name}{NET_SUFFIX}\n"
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                in_map = False
            out.write(line)
    return len(renamed)


def write_views(db, spef, renamed, corners, netlist, sdf, log, timeout, threads):
    environment = {
        "FLOW_DESIGN": "dcn_top",
        "FLOW_INPUT": db,
        "FLOW_CORNERS": " ".join(CORNERS[corner] for corner in corners),
        "FLOW_SDC": os.environ.get("FLOW_SDC", "constraints/dcn_top.func.sdc"),
        "FLOW_DONT_USE": os.environ.get("FLOW_DONT_USE", ""),
        "FLOW_PARTITION_VIEWS": os.environ.get("FLOW_PARTITION_VIEWS", "build/dcn_sampler/views"),
        "FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
        "SWEEP_SPEF": spef,
        "SWEEP_NET_SUFFIX": NET_SUFFIX,
        "SWEEP_NETLIST": netlist,
        "SWEEP_SDF": " ".join(f"{CORNERS[corner]} {sdf[corner]}" for corner in corners),
    }
    saved = dict(os.environ)
    os.environ.update(environment)
    try:
        output = run(["openroad", "-exit", "-no_init", "-threads", str(threads),
                      os.path.join(HERE, "reset_sweep.tcl")], log, timeout=timeout)
    finally:
        os.environ.clear()
        os.environ.update(saved)
    where = f"log {os.path.relpath(log, ROOT)}"
    if "reset_sweep: netlist written" not in output:
        raise CheckError(f"OpenROAD wrote no netlist ({where})")
    need_file(netlist, "the netlist from OpenROAD")
    for corner in corners:
        if f"reset_sweep: {CORNERS[corner]} SDF written" not in output:
            raise CheckError(f"OpenROAD wrote no SDF for {corner} ({where})")
        need_file(sdf[corner], f"the {corner} SDF")
    count = re.findall(r"^reset_sweep: (\d+) nets renamed$", output, re.M)
    if spef and count != [str(renamed)]:
        raise CheckError(f"{count[0] if count else 'no'} nets renamed in the database, {renamed} in the SPEF "
                         f"({where})")
    unread = [line for line in output.splitlines()
              if spef and os.path.basename(spef) in line and ("WARNING" in line or "ERROR" in line)]
    if unread:
        raise CheckError(f"{len(unread)} warnings on the SPEF, the first: {unread[0]}")


def views_stamp(db, spef):
    """Names, sizes and times of the files that the netlist and SDF come from."""
    stamp = {}
    for path in (db, spef):
        if path:
            status = os.stat(path)
            stamp[os.path.abspath(path)] = [status.st_size, int(status.st_mtime)]
    return stamp


def reuse_views(source, stamp, corners, netlist, sdf):
    """The netlist and SDF of an earlier run on the same files, copied into this run's directory."""
    record = os.path.join(source, "views.json")
    need_file(record, "the views record of the run to reuse")
    with open(record) as handle:
        written = json.load(handle)
    if written.get("files") != stamp:
        raise CheckError(f"{os.path.relpath(source, ROOT)} was written from other files than these")
    missing = sorted(set(corners) - set(written.get("corners", [])))
    if missing:
        raise CheckError(f"{os.path.relpath(source, ROOT)} holds no SDF for {', '.join(missing)}")
    need_file(os.path.join(source, "dcn_top.v"), "the netlist to reuse")
    shutil.copyfile(os.path.join(source, "dcn_top.v"), netlist)
    for corner in corners:
        need_file(os.path.join(source, f"{corner}.sdf"), f"the {corner} SDF to reuse")
        shutil.copyfile(os.path.join(source, f"{corner}.sdf"), sdf[corner])


def read_insertion(views, corner):
    path = os.path.join(views, f"dcn_sampler_{corner}.insertion")
    need_file(path, f"the partition's {corner} clock insertion")
    with open(path) as handle:
        try:
            return float(handle.read().split()[0])
        except (ValueError, IndexError):
            raise CheckError(f"{os.path.relpath(path, ROOT)} holds no insertion delay")


def judge(corner, output, points):
    summary = re.findall(r"^RESET_SWEEP points (\d+) faults (\d+) unknown (\d+) "
                         r"clock_edges (ok|lost)$", output, re.M)
    if len(summary) != 1:
        raise CheckError(f"{corner}: the simulation ended without its summary line")
    swept, faults, unknown, edges = summary[0]
    lines = re.findall(r"^RESET_SWEEP point \d+ ps: .*: (ok|fault)$", output, re.M)
    if len(lines) != int(swept) or lines.count("fault") > int(faults):
        raise CheckError(f"{corner}: {len(lines)} point lines for {swept} points swept")
    reported = re.findall(r"^RESET_SWEEP (?:fault|unknown) .*$", output, re.M)
    for line in reported[:16]:
        print(f"{TOOL}: {corner}: {line[len('RESET_SWEEP '):]}")
    kinds = {}
    for line in reported:
        if line.startswith("RESET_SWEEP fault point"):
            kind = re.sub(r"^RESET_SWEEP fault point \d+ ps: (\w+ )?", "", line)
            kind = re.sub(r"\d+", "N", kind)
            kinds[kind] = kinds.get(kind, 0) + 1
    for kind, count in sorted(kinds.items()):
        print(f"{TOOL}: {corner}: {count} faults: {kind}")
    edges_seen = re.findall(r"^RESET_SWEEP point (\d+) ps: .*loaded at edge (\d+|-) after the fall", output, re.M)
    spread = {}
    for offset, edge in edges_seen:
        spread[edge] = spread.get(edge, 0) + 1
    observed = re.findall(r"^RESET_SWEEP observed (\w+) (\d+)$", output, re.M)
    if len(observed) != len(JUDGED):
        raise CheckError(f"{corner}: {len(observed)} registers reported, {len(JUDGED)} judged")
    good = int(swept) == points and int(faults) == 0 and int(unknown) == 0 and edges == "ok"
    print(f"{TOOL}: {corner}: {swept} of {points} fall points, {faults} faults, {unknown} unknown values, "
          f"clock edges at the registers {edges}; the request loaded at "
          + ", ".join(f"edge {edge} after the fall at {count} points" for edge, count in sorted(spread.items()))
          + "; registers seen to load: " + ", ".join(f"{label} at {count}" for label, count in observed))
    return good


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="layout database of dcn_top")
    parser.add_argument("--spef", help="its extraction; without it, wire is estimated from placement")
    parser.add_argument("--partition-netlist", default=os.path.join(ROOT, "build", "dcn_sampler", "final",
                                                                    "dcn_sampler.v"))
    parser.add_argument("--partition-views", default=os.path.join(ROOT, "build", "dcn_sampler", "views"))
    parser.add_argument("--corner", action="append", choices=sorted(CORNERS), default=[])
    parser.add_argument("--mutate", choices=["bypass"], help="run on a copy with the carry bypassed; it must fail")
    parser.add_argument("--views-from", help="work directory of an earlier run on the same files, whose netlist "
                                             "and SDF are reused")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "reset_sweep"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=2, help="simulations at once, one for each corner")
    parser.add_argument("--timeout", type=int, default=1800, help="limit of each tool run, in s")
    args = parser.parse_args()

    corners = args.corner or ["SS", "FF"]
    work = os.path.abspath(os.path.join(args.work, args.mutate or "layout"))
    os.makedirs(work, exist_ok=True)
    points = len(range(0, PERIOD_PS, STEP_PS))
    parasitics = (f"SPEF {os.path.relpath(os.path.abspath(args.spef), ROOT)}" if args.spef
                  else "wire estimated from placement (no SPEF)")
    print(f"{TOOL}: {os.path.relpath(os.path.abspath(args.db), ROOT)}, {parasitics}"
          + (", carry bypassed (mutant)" if args.mutate else ""))
    print(f"{TOOL}: shows the edge on which each register loads the request with the layout's delays; cannot "
          "show setup, hold or recovery faults, since Icarus turns no violation into X and has no metastability")
    passed = True
    try:
        need_file(args.db, "the layout database")
        if args.spef:
            need_file(args.spef, "the extraction")
        need_file(args.partition_netlist, "the partition's netlist")
        bench = os.path.join(HERE, "reset_sweep_tb.sv")
        need_file(bench, "the sweep's testbench")
        models = os.path.join(work, "kit_cells_timed.v")
        cell_paths = timed_kit_models(models)
        partition_models = os.path.join(work, "kit_cells_zero_delay.v")
        partition = os.path.join(work, "dcn_sampler.v")
        zero_delay_partition(os.path.abspath(args.partition_netlist), partition, partition_models)

        # Netlist and SDF
        started = time.time()
        netlist = os.path.join(work, "dcn_top.v")
        raw_sdf = {corner: os.path.join(work, f"{corner}.sdf") for corner in corners}
        stamp = views_stamp(args.db, args.spef)
        if args.views_from:
            reuse_views(os.path.abspath(args.views_from), stamp, corners, netlist, raw_sdf)
            print(f"{TOOL}: netlist and SDF taken from {os.path.relpath(os.path.abspath(args.views_from), ROOT)}")
        else:
            record = os.path.join(work, "views.json")
            if os.path.exists(record):
                os.remove(record)
            spef = ""
            renamed = 0
            if args.spef:
                spef = os.path.join(work, "dcn_top.spef")
                renamed = separate_spef_names(os.path.abspath(args.spef), spef)
                print(f"{TOOL}: {renamed} nets named after an instance renamed in a copy of the SPEF")
            write_views(os.path.abspath(args.db), spef, renamed, corners, netlist, raw_sdf,
                        os.path.join(work, "views.log"), args.timeout, args.threads)
            with open(record, "w") as handle:
                json.dump({"files": stamp, "corners": corners}, handle, indent=1)
            if spef:
                os.remove(spef)
            print(f"{TOOL}: netlist and SDF of {' and '.join(corners)} written in {time.time() - started:.0f} s")

        # Registers under test, and the mutant
        with open(netlist) as handle:
            text = handle.read()
        instances = read_instances(text)
        dropped = set()
        if args.mutate == "bypass":
            text, held, moved = bypass_mutation(text, instances)
            dropped = set(moved)
            instances = read_instances(text)
            print(f"{TOOL}: mutant: {len(moved)} loads of {held} moved onto the synchronizer's output: "
                  + ", ".join(f"{name}/{pin}" for name, pin in moved))
        found = probes(instances)
        text, renamed = plain_instances(text, instances)
        instances = read_instances(text)
        found = [(label, renamed.get(name, name), output, level) for label, name, output, level in found]
        write_probes(os.path.join(work, "reset_sweep_probes.svh"), found)
        print(f"{TOOL}: registers: " + ", ".join(f"{label} {name}" for label, name, _, _ in found))

        # Delays into the netlist, one build a corner
        binaries = {}
        for corner in corners:
            started = time.time()
            arcs, wires = read_sdf(raw_sdf[corner], CHOICE[corner])
            annotated, counts = annotate(text, instances, renamed, cell_paths, arcs, wires,
                                         read_insertion(args.partition_views, corner) / 1000.0, dropped)
            if counts["partition_clocks"] != 4 or counts["unknown_arcs"]:
                raise CheckError(f"{corner}: {counts['partition_clocks']} partition clock pins delayed (4 expected), "
                                 f"{counts['unknown_arcs']} SDF arcs with no path in the cell models")
            simulated = os.path.join(work, f"dcn_top_{corner}.v")
            with open(simulated, "w") as handle:
                handle.write(annotated)
            sources = [bench, simulated, partition, *MACRO_MODELS, models, partition_models]
            check_links(sources[1:], "dcn_top")
            binaries[corner] = os.path.join(work, f"reset_sweep_{corner}.vvp")
            run(["iverilog", "-g2012", "-gspecify", "-I", work, "-o", binaries[corner], "-s", "reset_sweep_tb",
                 *sources], os.path.join(work, f"compile_{corner}.log"), timeout=args.timeout)
            print(f"{TOOL}: {corner}: {counts['arcs']} cell arcs and {counts['wires']} wires of {counts['cells']} "
                  f"cells annotated ({'maximum' if CHOICE[corner] == 2 else 'minimum'} delays), built in "
                  f"{time.time() - started:.0f} s")

        # Simulations
        def simulate(corner):
            begun = time.time()
            output = run(["vvp", "-n", binaries[corner], f"+step_ps={STEP_PS}", f"+period_ps={PERIOD_PS}"],
                         os.path.join(work, f"run_{corner}.log"), timeout=args.timeout, cwd=work)
            return output, time.time() - begun

        with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
            running = {corner: pool.submit(simulate, corner) for corner in corners}
            results = {corner: job.result() for corner, job in running.items()}
        for corner in corners:
            output, seconds = results[corner]
            print(f"{TOOL}: {corner}: simulated in {seconds:.0f} s")
            passed &= judge(corner, output, points)
    except CheckError as error:
        fail(TOOL, str(error))

    verdict = "PASS" if passed else "FAIL"
    print(f"{TOOL}: rst_n fall swept in {STEP_PS} ps steps over one clk cycle at {' and '.join(corners)}: {verdict}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
