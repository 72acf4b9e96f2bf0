import argparse
import json
import math
import os
import pathlib
import re
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser(description="read back the hand-off views against the final database: LEF pins "
                                 "against the DEF, constraints against the project's own, the Liberty model against flat timing")
parser.add_argument("--handoff", default="build/jujuy_sf/handoff")
parser.add_argument("--work", default="build/jujuy_sf/handoff/readback")
parser.add_argument("--cpus", default="0-1")
parser.add_argument("--modes", default="func shift mbist")
parser.add_argument("--corners", default="slow fast")
parser.add_argument("--lef", help="abstract to read back (default: the hand-off's)")
parser.add_argument("--sdc", default="{handoff}/sdc/{mode}_{corner}.sdc", help="hand-off constraints, a pattern")
parser.add_argument("--model", default="{handoff}/jujuy_sf_{model}_{corner}.lib", help="Liberty model, a pattern")
parser.add_argument("--tolerance", type=float, default=0.02, help="largest slack difference in ns that passes")
arguments = parser.parse_args()

handoff = pathlib.Path(arguments.handoff)
work = pathlib.Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)
build = os.environ.get("BUILD", "build/jujuy_sf")
macros = " ".join(json.load(open("design.json"))["macros"])
faults = []
notes = []

# The router's command comes from the tool settings, so this script names no tool of its own
settings = pathlib.Path("tools/tools.mk").read_text()
router = shlex.split(re.search(r"^PLACE_AND_ROUTE = (.+)$", settings, re.M).group(1))
timer = ["sta", "-exit", "-no_init"]


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) and abs(value) < 1e20 else None


# LEF PINS AGAINST THE DEF
def lef_pins(path):
    pins = {}
    text = pathlib.Path(path).read_text()
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION (\w+) ;", body).group(1).lower()
        shapes = []
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT [^;]+;\n)+)", body):
            for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", rects):
                x1, y1, x2, y2 = (float(value) for value in rect)
                shapes.append((layer, (x1 + x2) / 2, (y1 + y2) / 2, x2 - x1, y2 - y1))
        pins[name] = (direction, sorted(shapes))
    return pins


def def_pins(path):
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for statement in section.split(";"):
        words = statement.split()
        if not words:
            continue
        name = words[1]
        direction = words[words.index("DIRECTION") + 1].lower()
        shapes = []
        for match in re.finditer(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)\s+\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) N",
                                 statement):
            layer, x1, y1, x2, y2, x, y = match.groups()
            x1, y1, x2, y2, x, y = (float(value) / units for value in (x1, y1, x2, y2, x, y))
            shapes.append((layer, x + (x1 + x2) / 2, y + (y1 + y2) / 2, x2 - x1, y2 - y1))
        pins[name] = (direction, sorted(shapes))
    return pins


lef = lef_pins(arguments.lef or handoff / "jujuy_sf.lef")
layout = def_pins(pathlib.Path(build) / "final.def")
print("LEF PINS %d, DEF PINS %d" % (len(lef), len(layout)))
for name in sorted(set(lef) ^ set(layout)):
    faults.append("pin %s is only in the %s" % (name, "LEF" if name in lef else "DEF"))
worst = (0.0, "")
for name in sorted(set(lef) & set(layout)):
    (lef_direction, lef_shapes), (def_direction, def_shapes) = lef[name], layout[name]
    if lef_direction != def_direction:
        faults.append("pin %s: direction %s in the LEF, %s in the DEF" % (name, lef_direction, def_direction))
    if len(lef_shapes) != len(def_shapes) or any(a[0] != b[0] for a, b in zip(lef_shapes, def_shapes)):
        faults.append("pin %s: layers %s in the LEF, %s in the DEF" % (name, [s[0] for s in lef_shapes], [s[0] for s in def_shapes]))
        continue
    for a, b in zip(lef_shapes, def_shapes):
        offset = max(abs(a[index] - b[index]) for index in range(1, 5))
        if offset > worst[0]:
            worst = (offset, name)
print("LEF PINS largest difference in centre or size: %.4f um (%s)" % (worst[0], worst[1] if worst[0] >= 0.0005 else "none"))
if worst[0] > 0.001:
    faults.append("pin %s lies %.4f um off the DEF" % (worst[1], worst[0]))


# MODEL WRAPPER
# A top with the model's ports, so that the constraints apply to the model as to the netlist
def write_wrapper(model, target):
    text = pathlib.Path(model).read_text()
    buses = {}
    for name, direction in re.findall(r'pin\("?([^")]+)"?\)\s*\{\s*direction\s*:\s*(\w+)', text):
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, [direction, []])[1].append(index)
    declarations = []
    for base, (direction, indices) in buses.items():
        width = "[%d:%d] " % (max(indices), min(indices)) if indices[0] is not None else ""
        declarations.append("  %s %s%s;" % (direction, width, base))
    connections = ",\n".join("    .%s(%s)" % (base, base) for base in buses)
    pathlib.Path(target).write_text("module handoff_model(%s);\n%s\n  jujuy_sf u_block(\n%s);\nendmodule\n"
                                    % (", ".join(buses), "\n".join(declarations), connections))


def candidate_arcs(model):
    # a timing group under cand_out that is related to cand_in would be a path through the block
    text = pathlib.Path(model).read_text()
    return len(re.findall(r'related_pin\s*:\s*"cand_in\[', text))


# TIMING SESSIONS
def session(label, command, environment, judged=True):
    log = work / (label + ".log")
    env = dict(os.environ, BUILD=build, MACROS=macros, HANDOFF=str(handoff), WORK=str(work), **environment)
    with open(log, "w") as output:
        code = subprocess.run(["taskset", "-c", arguments.cpus] + command + ["scripts/handoff_timing.tcl"],
                              stdout=output, stderr=subprocess.STDOUT, env=env).returncode
    text = log.read_text()
    result = {"groups": {}, "ports": {}, "candidates": [], "log": log}
    setup = re.search(r"^CHECK_SETUP BEGIN\n(.*?)^CHECK_SETUP END", text, re.M | re.S)
    result["check_setup"] = setup.group(1).strip() if setup else None
    result["warnings"] = [line for line in text.splitlines() if re.search(r"warning", line, re.I)]
    for group, side, slack in re.findall(r"^GROUP \{(.*?)\} (max|min) (\S+)", text, re.M):
        result["groups"][(group, side)] = number(slack)
    for name, direction, late, early in re.findall(r"^PORT (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        result["ports"][name] = (direction, number(late), number(early))
    result["candidates"] = re.findall(r"^CANDIDATE (\d+) (\S+) (\S+) (\S*)$", text, re.M)
    if code != 0 or setup is None:
        faults.append("%s: the session failed (log %s)" % (label, log))
        return result
    findings = [line for line in result["warnings"] if not line.startswith("Warning: There ")]
    if not judged and result["check_setup"]:
        findings.insert(0, "check_setup: " + " ".join(result["check_setup"].split()[:12]) + " ...")
    for finding in findings:
        (faults if judged else notes).append("%s: %s" % (label, finding))
    return result


def asynchronous_inputs(sdc):
    # inputs bounded only by a max delay from the port, with no input delay
    text = pathlib.Path(sdc).read_text().replace("\\\n", " ")
    bounded = set(re.findall(r"^set_max_delay .*-from \[get_ports \{(\S+)\}\]", text, re.M))
    delayed = set(re.findall(r"^set_input_delay .*\[get_ports \{(\S+)\}\]$", text, re.M))
    return bounded - delayed


def port_class(name, direction):
    base = name.split("[")[0]
    classes = {"seed_valid": "seed and hit inputs", "seed_data": "seed and hit inputs", "hit_valid": "seed and hit inputs",
               "hit_data": "seed and hit inputs", "seed_ready": "seed and hit ready", "hit_ready": "seed and hit ready",
               "seg_ready": "segment ready", "seg_valid": "segment outputs", "seg_data": "segment outputs",
               "cand_in": "candidate bus in", "cand_out": "candidate bus out", "hresetn": "fabric reset",
               "rst_n": "core reset", "mbist_en": "BIST enable", "test_mode": "test inputs", "scan_en": "test inputs",
               "scan_in": "test inputs", "scan_out": "test outputs", "mbist_done": "test outputs",
               "mbist_fail": "test outputs"}
    if base.startswith("ahb_"):
        return "AHB inputs" if direction == "input" else "AHB outputs"
    return classes[base]


def largest(pairs):
    # pairs of (name, first, second); the largest absolute difference where both are timed
    best = (0.0, "none")
    for name, first, second in pairs:
        if first is None or second is None:
            continue
        if abs(first - second) > best[0]:
            best = (abs(first - second), name)
    return best


def most_optimistic(pairs):
    # pairs of (name, reference, model); the largest amount by which the model reads the better slack
    best = (0.0, "none")
    for name, reference, model in pairs:
        if reference is None or model is None:
            continue
        if model - reference > best[0]:
            best = (model - reference, name)
    return best


def slack(value):
    return "untimed" if value is None else "%.3f" % value


modes = arguments.modes.split()
corners = arguments.corners.split()

# MBIST MODEL
# Written here as the hand-off writes the others; it must equal the func model but for its name
models = work / "models"
(models / "logs").mkdir(parents=True, exist_ok=True)
for corner in corners:
    spef = models / ("jujuy_sf_%s.spef" % corner)
    if not spef.exists():
        spef.symlink_to((handoff / spef.name).resolve())
    log = models / "logs" / ("model_mbist_%s.log" % corner)
    with open(log, "w") as output:
        subprocess.run(["taskset", "-c", arguments.cpus] + router + ["flow/handoff_views.tcl"], stdout=output,
                       stderr=subprocess.STDOUT, env=dict(os.environ, BUILD=build, MACROS=macros, HANDOFF=str(models), MODE="mbist",
                                                            CORNER=corner))
    written = models / ("jujuy_sf_mbist_%s.lib" % corner)
    func = pathlib.Path(arguments.model.format(handoff=handoff, model="func", corner=corner))
    if not written.exists():
        faults.append("the mbist model of the %s corner was not written (log %s)" % (corner, log))
        continue
    differing = [pair for pair in zip(written.read_text().splitlines(), func.read_text().splitlines())
                 if pair[0] != pair[1] and not pair[0].startswith("library (")]
    lengths = (len(written.read_text().splitlines()), len(func.read_text().splitlines()))
    print("MBIST MODEL %s: %d lines differ from the func model besides the library name, %d and %d lines"
          % (corner, len(differing), lengths[0], lengths[1]))
    if differing or lengths[0] != lengths[1]:
        faults.append("the mbist model of the %s corner differs from the func model" % corner)
write_wrapper(arguments.model.format(handoff=handoff, model="func", corner=corners[0]), work / "wrapper.v")

for mode in modes:
    for corner in corners:
        name = "%s_%s" % (mode, corner)
        handoff_sdc = arguments.sdc.format(handoff=handoff, mode=mode, corner=corner)
        model_mode = "func" if mode == "mbist" else mode
        model = arguments.model.format(handoff=handoff, model=model_mode, corner=corner)
        own = session("own_router_" + name, router, {"VIEW": "database", "CORNER": corner, "SDC": "constraints/%s.sdc" % mode},
                      judged=False)
        own_flat = session("own_sta_" + name, timer, {"VIEW": "netlist", "CORNER": corner, "SDC": "constraints/%s.sdc" % mode},
                           judged=False)
        routed = session("handoff_router_" + name, router, {"VIEW": "database", "CORNER": corner, "SDC": handoff_sdc})
        # The router's timer takes a gate's inputs that carry one signal as switching together, plain OpenSTA
        # one by one; the comparison with OpenSTA uses a router session with the inputs timed apart
        plain = session("handoff_router_plain_" + name, router, {"VIEW": "database", "CORNER": corner, "SDC": handoff_sdc,
                                                               "GATE_INPUTS": "apart"})
        extra = {"CANDIDATES": "1"} if mode == "func" else {}
        flat = session("handoff_sta_" + name, timer, dict(VIEW="netlist", CORNER=corner, SDC=handoff_sdc, **extra))
        abstract = session("model_" + name, timer, {"VIEW": "model", "CORNER": corner, "SDC": handoff_sdc,
                                                     "MODEL": model, "WRAPPER": str(work / "wrapper.v")}, judged=False)
        asynchronous = asynchronous_inputs(handoff_sdc)

        # CONSTRAINTS: the hand-off's against the project's own on the same database
        # The hand-off's must read alike in both timers and match the project's own in the router, where
        # both take the same reference register. An output may read worse with the hand-off's, since the
        # timer credits the clock path that the reference register shares with the launching register
        # only while the budget names that register; it must never read better.
        for label, mine, theirs in (("router", routed, own), ("sta", flat, own_flat)):
            if mine["check_setup"] and mine["check_setup"] == theirs["check_setup"]:
                notes.append("%s %s: the same with the project's own constraints: %s"
                             % (label, name, " ".join(mine["check_setup"].split())))
            elif mine["check_setup"] and set(mine["check_setup"].splitlines()[1:]) <= set(theirs["check_setup"].splitlines()[1:]):
                notes.append("%s %s: also with the project's own constraints: %s"
                             % (label, name, " ".join(mine["check_setup"].split())))
            elif mine["check_setup"]:
                faults.append("%s %s: check_setup: %s" % (label, name, " ".join(mine["check_setup"].split())))
        print("\nSDC %s: worst slack of each path group (ns): own constraints in the router and in sta, "
              "hand-off in the router, in the router with a gate's inputs timed apart, and in sta" % name)
        for key in sorted(set(own["groups"]) | set(routed["groups"]) | set(flat["groups"])):
            values = [result["groups"].get(key) for result in (own, own_flat, routed, plain, flat)]
            print("SDC %s %-14s %s %s" % (name, key[0], "setup" if key[1] == "max" else "hold ",
                                          " ".join("%9s" % slack(value) for value in values)))
            if None in (values[0], values[2], values[3], values[4]) or abs(values[3] - values[4]) > arguments.tolerance \
                    or values[2] - values[0] > arguments.tolerance:
                faults.append("SDC %s group %s %s: own %s, hand-off %s, %s apart and %s in sta"
                              % (name, key[0], key[1], *map(slack, values[:1] + values[2:])))
        for side, index in (("setup", 1), ("hold", 2)):
            ports = sorted(set(own["ports"]) & set(routed["ports"]))
            inputs = [port for port in ports if own["ports"][port][0] == "input"]
            outputs = [port for port in ports if own["ports"][port][0] == "output"]
            against_own = largest([(port, own["ports"][port][index], routed["ports"][port][index]) for port in inputs])
            gains = [(routed["ports"][port][index] - own["ports"][port][index], port) for port in outputs
                     if None not in (own["ports"][port][index], routed["ports"][port][index])]
            against_sta = largest([(port, plain["ports"].get(port, (0, None, None))[index],
                                    flat["ports"].get(port, (0, None, None))[index]) for port in ports])
            print("SDC %s ports %s: inputs own to hand-off %.4f ns (%s); outputs hand-off minus own %.4f to %.4f ns; "
                  "hand-off router (inputs apart) to sta %.4f ns (%s)" % (name, side, against_own[0], against_own[1], min(gains)[0],
                                                           max(gains)[0], against_sta[0], against_sta[1]))
            if against_own[0] > arguments.tolerance or max(gains)[0] > arguments.tolerance:
                faults.append("SDC %s ports %s: the hand-off's constraints read up to %.3f ns apart on inputs and %.3f ns "
                              "better on outputs" % (name, side, against_own[0], max(gains)[0]))
            if against_sta[0] > arguments.tolerance:
                faults.append("SDC %s: hand-off constraints read %.3f ns apart in the two timers" % (name, against_sta[0]))

        # MODEL: the Liberty model against flat timing of the netlist, with the same constraints
        if abstract["check_setup"]:
            listed = [line.strip() for line in abstract["check_setup"].splitlines()[1:]]
            if any(pin.split("/")[-1] not in asynchronous for pin in listed):
                faults.append("model_%s: unconstrained: %s" % (name, " ".join(listed)))
            else:
                notes.append("model_%s: unconstrained model pins of asynchronous inputs: %s" % (name, " ".join(listed)))
        # The model was written by the router's timer, so it is held to flat timing in that timer (the
        # hand-off constraints on the final database); against plain OpenSTA on the hand-off netlist it may
        # read worse, by the early delays of gate inputs that switch together, but never better
        print("LIB %s (model %s): largest slack difference from flat timing by port class (ns): in the router, "
              "and the most the model reads better than sta" % (name, pathlib.Path(model).name))
        classes = {}
        for port, (direction, late, early) in routed["ports"].items():
            model_port = abstract["ports"].get(port)
            if model_port is None:
                faults.append("LIB %s: port %s is missing from the model" % (name, port))
                continue
            plain_port = flat["ports"].get(port, (direction, None, None))
            classes.setdefault(port_class(port, direction), []).append(
                (port, (late, model_port[1]), (early, model_port[2]), (plain_port[1], plain_port[2])))
        for group, rows in sorted(classes.items()):
            late = largest([(port, pair[0], pair[1]) for port, pair, _, _ in rows])
            early = largest([(port, pair[0], pair[1]) for port, _, pair, _ in rows])
            better = max(most_optimistic([(port, sta[0], pair[1]) for port, pair, _, sta in rows]),
                         most_optimistic([(port, sta[1], pair[1]) for port, _, pair, sta in rows]))
            untimed = [port for port, pair, other, _ in rows if (pair[0] is None) != (pair[1] is None) or (other[0] is None) != (other[1] is None)]
            worst_flat = min((pair[0] for _, pair, _, _ in rows if pair[0] is not None), default=None)
            print("LIB %s %-20s setup or late %.4f (%s), hold or early %.4f (%s), worst flat setup %s; better than sta "
                  "%.4f (%s)%s"
                  % (name, group, late[0], late[1], early[0], early[1], slack(worst_flat), better[0], better[1],
                     ", timed in one view only: %s" % " ".join(untimed[:4]) if untimed else ""))
            for difference, what in ((max(late[0], early[0]), "differs from flat timing in the router by"),
                                     (better[0], "reads better than flat timing in sta by")):
                if difference <= arguments.tolerance:
                    continue
                if all(port in asynchronous for port, _, _, _ in rows):
                    notes.append("LIB %s %s %s %.3f ns: an asynchronous input under a max delay that "
                                 "ignores clock latency, which the model's arcs include" % (name, group, what, difference))
                else:
                    faults.append("LIB %s %s %s %.3f ns" % (name, group, what, difference))

        if mode == "func":
            arcs = candidate_arcs(model)
            stages = flat["candidates"]
            two = [row for row in stages if row[1].startswith("u_cand_stage1.") and row[2].startswith("u_cand_stage2.") and row[3]]
            middle = [float(value) for row in two for value in row[3].split(",")]
            print("CAND %s: %d of 192 bits pass one stage-1 and one stage-2 register, worst slack between them %s ns; "
                  "model arcs from cand_in: %d" % (name, len(two), "%.3f" % min(middle) if middle else "none", arcs))
            if len(two) != 192 or arcs:
                faults.append("CAND %s: %d bits with two stages, %d arcs through the model" % (name, len(two), arcs))

print()
for note in sorted(set(notes), key=notes.index):
    count = notes.count(note)
    print("NOTE " + note + (" (%d times)" % count if count > 1 else ""))
for fault in faults:
    print("FAULT " + fault)
print("READBACK %s: %d faults" % ("PASS" if not faults else "FAIL", len(faults)))
sys.exit(1 if faults else 0)
