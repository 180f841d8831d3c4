#!/usr/bin/env python3
import argparse
import hashlib
import itertools
import os
import re
import shlex
import sys

import numpy

ROUTING_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# a layer needs this much wire on this many nets before its fit counts as used
USED_LENGTH_UM = 1000.0
USED_NETS = 20

# a fit this far from the LEF's own values means a broken input
PLAUSIBLE = (0.1, 10.0)

# nets shorter than this are reported but left out of the fit, because their extraction is
# dominated by pin patches and via landings that no per-length value describes
FIT_MIN_LENGTH_UM = 5.0


def fail(message):
    print(f"FAIL fit_wire_rc: {message}")
    sys.exit(1)


def read_text(path, what):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"cannot read {what} {path}: {error.strerror}")


def plain(name):
    return name.replace("\\", "")


# lef

def read_lef(path, layers, vias):
    text = read_text(path, "LEF")
    lines = [line.split("#", 1)[0] for line in text.splitlines()]
    block = None
    for line in lines:
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0].upper()
        if block is None:
            if key == "LAYER" and len(words) >= 2:
                block = ("layer", words[1])
                layers.setdefault(words[1], {"type": None, "resistance": None, "width": None, "capacitance": None})
            elif key == "VIA" and len(words) >= 2 and words[1] != "RULE":
                block = ("via", words[1])
                vias[words[1]] = {"layers": [], "cut_rects": 0, "resistance": None, "source": path}
            elif key == "VIARULE" and len(words) >= 2:
                block = ("viarule", words[1])
            elif key in ("MACRO", "SITE", "NONDEFAULTRULE", "PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                block = ("other", words[1] if len(words) > 1 else key)
            continue
        kind, name = block
        if key == "END" and len(words) >= 2 and words[1] == name:
            block = None
            continue
        if kind == "layer":
            layer = layers[name]
            if key == "TYPE":
                layer["type"] = words[1].upper()
            elif key == "WIDTH" and len(words) >= 2 and layer["width"] is None:
                try:
                    layer["width"] = float(words[1])
                except ValueError:
                    pass
            elif key == "RESISTANCE":
                value = words[2] if words[1].upper() == "RPERSQ" else words[1]
                layer["resistance"] = float(value)
            elif key == "CAPACITANCE" and words[1].upper() == "CPERSQDIST":
                layer["capacitance"] = (float(words[2]), (layer["capacitance"] or (0.0, 0.0))[1])
            elif key == "EDGECAPACITANCE":
                layer["capacitance"] = ((layer["capacitance"] or (0.0, 0.0))[0], float(words[1]))
        elif kind == "via":
            via = vias[name]
            if key == "RESISTANCE":
                via["resistance"] = float(words[1])
            elif key == "LAYER":
                via["layers"].append(words[1])
            elif key == "RECT" and via["layers"]:
                via.setdefault("rects", {}).setdefault(via["layers"][-1], 0)
                via["rects"][via["layers"][-1]] += 1


# def

def read_def(path, vias, layers):
    text = read_text(path, "DEF")
    match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not match:
        fail(f"DEF {path} has no UNITS DISTANCE MICRONS line")
    dbu = float(match.group(1))

    # generated vias of the DEF
    via_start = re.search(r"^VIAS\s+\d+\s*;", text, re.M)
    if via_start:
        via_end = text.index("\nEND VIAS", via_start.end())
        for statement in text[via_start.end():via_end].split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1]
            entry = {"layers": [], "cut_rects": 0, "resistance": None, "source": path, "rects": {}}
            if "LAYERS" in words:
                position = words.index("LAYERS")
                entry["layers"] = words[position + 1:position + 4]
                rows, columns = 1, 1
                if "ROWCOL" in words:
                    position = words.index("ROWCOL")
                    rows, columns = int(words[position + 1]), int(words[position + 2])
                entry["rects"][entry["layers"][1]] = rows * columns
            else:
                for position, word in enumerate(words):
                    if word in ("RECT", "POLYGON"):
                        layer = words[position + 1]
                        if layer not in entry["layers"]:
                            entry["layers"].append(layer)
                        entry["rects"][layer] = entry["rects"].get(layer, 0) + 1
            vias[name] = entry

    # cut layer and cut count of every via
    via_cut = {}
    for name, via in vias.items():
        cuts = [layer for layer in via["layers"] if layers.get(layer, {}).get("type") == "CUT"]
        if len(cuts) != 1:
            continue
        via_cut[name] = (cuts[0], max(1, via.get("rects", {}).get(cuts[0], 1)))

    nets_start = re.search(r"^NETS\s+(\d+)\s*;", text, re.M)
    if not nets_start:
        fail(f"DEF {path} has no NETS section")
    declared = int(nets_start.group(1))
    nets_end = text.find("\nEND NETS", nets_start.end())
    if nets_end < 0:
        fail(f"DEF {path} has no END NETS")
    tokens = text[nets_start.end():nets_end].split()
    del text

    nets = {}
    unknown_vias = {}
    position = 0
    count = len(tokens)
    while position < count:
        if tokens[position] != "-":
            fail(f"DEF {path}: unparsed token '{tokens[position]}' in NETS")
        name = plain(tokens[position + 1])
        net = {"use": "SIGNAL", "ndr": None, "pins": 0, "pin_names": set(), "length": {}, "vias": {}, "wired": False}
        position += 2
        while tokens[position] == "(":
            net["pins"] += 1
            close = tokens.index(")", position)
            words = tokens[position + 1:close]
            if len(words) != 2:
                fail(f"DEF {path}: net {name} has an unparsed pin '( {' '.join(words)} )'")
            if words[0] == "PIN":
                net["pin_names"].add(plain(words[1]))
            else:
                net["pin_names"].add(f"{plain(words[0])}:{words[1]}")
            position = close + 1
        layer = None
        last = None
        while tokens[position] != ";":
            token = tokens[position]
            if token == "+":
                keyword = tokens[position + 1]
                position += 2
                if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    layer = tokens[position]
                    last = None
                    position += 1
                elif keyword == "USE":
                    net["use"] = tokens[position]
                    position += 1
                elif keyword == "NONDEFAULTRULE":
                    net["ndr"] = tokens[position]
                    position += 1
                elif keyword in ("SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "XTALK", "FREQUENCY", "ORIGINAL", "SHIELDNET"):
                    position += 1
                elif keyword == "PROPERTY":
                    position += 2
                else:
                    fail(f"DEF {path}: net {name} has an unparsed keyword '+ {keyword}'")
            elif token == "NEW":
                layer = tokens[position + 1]
                last = None
                position += 2
            elif token in ("TAPER",):
                position += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                position += 2
            elif token == "(":
                close = tokens.index(")", position)
                words = tokens[position + 1:close]
                x = last[0] if words[0] == "*" else float(words[0])
                y = last[1] if words[1] == "*" else float(words[1])
                if last is not None:
                    distance = (abs(x - last[0]) + abs(y - last[1])) / dbu
                    if distance > 0:
                        net["length"][layer] = net["length"].get(layer, 0.0) + distance
                        net["wired"] = True
                last = (x, y)
                position = close + 1
            elif token == "RECT":
                net["wired"] = True
                position = tokens.index(")", position) + 1
            elif token == "VIRTUAL":
                close = tokens.index(")", position)
                words = tokens[position + 2:close]
                last = (float(words[0]), float(words[1]))
                position = close + 1
            else:
                if token in via_cut:
                    cut, cuts = via_cut[token]
                    key = (cut, cuts)
                    net["vias"][key] = net["vias"].get(key, 0) + 1
                    net["wired"] = True
                elif layer is not None:
                    unknown_vias[token] = unknown_vias.get(token, 0) + 1
                else:
                    fail(f"DEF {path}: net {name} has an unparsed token '{token}'")
                position += 1
        position += 1
        nets[name] = net
    if len(nets) != declared:
        fail(f"DEF {path} declares {declared} nets and holds {len(nets)}")
    if unknown_vias:
        listed = ", ".join(f"{via} ({number})" for via, number in sorted(unknown_vias.items()))
        fail(f"DEF {path} uses vias that no LEF or DEF defines: {listed}")
    return dbu, declared, nets


# spef

UNIT_SCALE = {
    "C": {"PF": 1.0, "FF": 1e-3},
    "R": {"OHM": 1.0, "KOHM": 1e3},
}


def read_spef(path, connections=False):
    units = {}
    names = {}
    nets = {}
    pins = {}
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read SPEF {path}: {error.strerror}")
    with stream:
        section = None
        net = None
        for line in stream:
            if not line.startswith("*"):
                if section == "RES" and net is not None:
                    words = line.split()
                    if len(words) >= 4:
                        nets[net][1] += float(words[3])
                continue
            words = line.split()
            key = words[0]
            if key == "*D_NET":
                net = plain(names.get(words[1], words[1]))
                nets[net] = [float(words[2]), 0.0]
                section = None
                if connections:
                    pins[net] = set()
            elif key == "*RES":
                section = "RES"
            elif key == "*CONN":
                section = "CONN"
            elif key in ("*CAP", "*INDUC"):
                section = key[1:]
            elif key == "*END":
                section = None
                net = None
            elif key == "*NAME_MAP":
                section = "NAME_MAP"
            elif key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = None
            elif section == "NAME_MAP" and len(words) >= 2:
                names[key] = words[1]
            elif section == "CONN" and connections and key in ("*I", "*P") and len(words) >= 2:
                pin = words[1]
                if key == "*I":
                    instance, port = pin.rsplit(":", 1)
                    pin = f"{plain(names.get(instance, instance))}:{port}"
                else:
                    pin = plain(names.get(pin, pin))
                pins[net].add(pin)
            elif key in ("*C_UNIT", "*R_UNIT", "*T_UNIT", "*L_UNIT"):
                units[key[1]] = (float(words[1]), words[2].upper())
    for unit in ("C", "R"):
        if unit not in units:
            fail(f"SPEF {path} has no *{unit}_UNIT line")
        value, symbol = units[unit]
        if symbol not in UNIT_SCALE[unit]:
            fail(f"SPEF {path}: unit {symbol} of *{unit}_UNIT is not handled")
    c_scale = units["C"][0] * UNIT_SCALE["C"][units["C"][1]]
    r_scale = units["R"][0] * UNIT_SCALE["R"][units["R"][1]]
    if not nets:
        fail(f"SPEF {path} holds no *D_NET")
    values = {name: (cap * c_scale, res * r_scale) for name, (cap, res) in nets.items()}
    if connections:
        return units, values, pins
    return units, values


def md5(path, what):
    try:
        with open(path, "rb") as stream:
            return hashlib.md5(stream.read()).hexdigest()
    except OSError as error:
        fail(f"cannot read {what} {path}: {error.strerror}")


# geometry

def read_geometry(folder, mode):
    manifest = os.path.join(folder, "manifest.txt")
    entries = {"layer": {}, "via": {}, "run": {}}
    for line in read_text(manifest, "geometry manifest").splitlines():
        words = line.split()
        if len(words) == 2 and words[0] in ("mode", "odb", "sdc"):
            entries[words[0]] = words[1]
        elif len(words) == 3 and words[0] in ("layer", "via"):
            entries[words[0]][words[1]] = os.path.join(folder, words[2])
        elif len(words) == 2:
            entries["run"][words[0]] = os.path.join(folder, words[1])
        else:
            fail(f"{manifest}: unparsed line '{line}'")
    for key in ("mode", "odb", "sdc"):
        if key not in entries:
            fail(f"{manifest} names no {key}")
    if entries["mode"] != mode:
        fail(f"{manifest} holds {entries['mode']} geometry where {mode} is needed")
    first = "zero" if mode == "global_routing" else "length"
    if first not in entries["run"]:
        fail(f"{manifest} names no {first} run")
    if mode == "global_routing" and not entries["layer"]:
        fail(f"{manifest} names no layer run")
    if mode == "placement" and ("clock" not in entries["run"] or "layers" not in entries["run"] or not entries["via"]):
        fail(f"{manifest} lacks the clock, layers or via runs")

    _, base, pins = read_spef(entries["run"][first], connections=True)
    names = list(base)

    def load(path):
        _, values = read_spef(path)
        if set(values) != set(base):
            fail(f"geometry SPEF {path} holds other nets than {entries['run'][first]}")
        return values

    geometry = {"odb": entries["odb"], "sdc": entries["sdc"], "names": names, "pins": pins, "base": base,
                "r_length": {}, "c_length": {}, "vias": {}}
    base_r = numpy.array([base[name][1] for name in names])
    base_c = numpy.array([base[name][0] for name in names])
    for layer, path in entries["layer"].items():
        values = load(path)
        geometry["r_length"][layer] = numpy.array([values[name][1] for name in names]) - base_r
        geometry["c_length"][layer] = (numpy.array([values[name][0] for name in names]) - base_c) * 1e3
    for cut, path in entries["via"].items():
        values = load(path)
        geometry["vias"][cut] = numpy.array([values[name][1] for name in names]) - base_r
    for run, path in entries["run"].items():
        if run != first:
            values = load(path)
            geometry[f"run_{run}"] = (numpy.array([values[name][0] for name in names]) - base_c) * 1e3
    geometry["base_r"] = base_r
    geometry["base_c"] = base_c * 1e3
    return geometry


# fit

def nnls(matrix, target):
    best = None
    columns = matrix.shape[1]
    for size in range(columns, 0, -1):
        for subset in itertools.combinations(range(columns), size):
            solution, *_ = numpy.linalg.lstsq(matrix[:, subset], target, rcond=None)
            if numpy.any(solution < 0):
                continue
            full = numpy.zeros(columns)
            full[list(subset)] = solution
            error = float(numpy.sum((matrix @ full - target) ** 2))
            if best is None or error < best[0]:
                best = (error, full)
    return best[1] if best is not None else numpy.zeros(columns)


def fit_relative(matrix, target, scale):
    # least absolute error relative to scale by reweighting
    weight = 1.0 / scale
    solution = nnls(matrix * weight[:, None], target * weight)
    for _ in range(50):
        error = numpy.abs(matrix @ solution - target) / scale
        weight = 1.0 / (scale * numpy.sqrt(numpy.maximum(error, 1e-3)))
        update = nnls(matrix * weight[:, None], target * weight)
        if numpy.allclose(update, solution, rtol=1e-7, atol=0):
            solution = update
            break
        solution = update
    return solution


def calibrate(model, extracted, groups):
    # the targets read the median ratio, which a least-error fit leaves off 1, so the
    # fitted part is scaled until the geometric mean of the groups' medians is 1
    fixed, fitted = model
    def score(factor):
        medians = [numpy.median((fixed[mask] + factor * fitted[mask]) / extracted[mask]) for mask in groups]
        return float(numpy.exp(numpy.mean(numpy.log(medians))))
    low, high = 0.05, 20.0
    if score(low) > 1.0 or score(high) < 1.0:
        fail("the median ratio cannot be brought to 1 by scaling the fitted values")
    for _ in range(100):
        middle = (low * high) ** 0.5
        if score(middle) < 1.0:
            low = middle
        else:
            high = middle
    return (low * high) ** 0.5


def percentile(values, fraction):
    values = numpy.asarray(values)
    values = values[numpy.isfinite(values)]
    if len(values) == 0:
        return float("nan")
    return float(numpy.percentile(values, fraction * 100.0))


def ratio_row(label, model, extracted, mask):
    ratio = model[mask] / extracted[mask]
    return (f"    {label:<30} {int(mask.sum()):6d}   {percentile(ratio, 0.5):7.3f} {percentile(ratio, 0.1):6.3f} {percentile(ratio, 0.9):6.3f}"
            f"   sum {float(model[mask].sum() / extracted[mask].sum()):6.3f}")


def check_plausible(corner, quantity, name, value, reference, unit):
    if value <= 0:
        fail(f"corner {corner}: {quantity} of {name} fitted to {value:g} {unit}")
    ratio = value / reference
    if not PLAUSIBLE[0] <= ratio <= PLAUSIBLE[1]:
        fail(f"corner {corner}: {quantity} of {name} fitted to {value:g} {unit}, {ratio:.3g} times the LEF's value")


def main():
    parser = argparse.ArgumentParser(description="fit wire RC of the estimates to an extracted layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spef", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--global-route", required=True, metavar="FOLDER")
    parser.add_argument("--placement", required=True, metavar="FOLDER")
    parser.add_argument("--clock-tree", required=True, metavar="FOLDER")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--every-corner", action="store_true",
                        help="write one set of values, without -corner, for every corner of the session")
    parser.add_argument("--min-unchanged", type=float, default=0.8)
    parser.add_argument("--examples", type=int, default=5)
    arguments = parser.parse_args()

    layers = {}
    vias = {}
    for path in arguments.lef:
        read_lef(path, layers, vias)
    cut_resistance = {name: layer["resistance"] for name, layer in layers.items() if layer["type"] == "CUT"}

    corners = []
    for item in arguments.spef:
        if "=" not in item:
            fail(f"--spef {item} is not CORNER=FILE")
        corners.append(tuple(item.split("=", 1)))

    digest = md5(arguments.def_file, "DEF")
    dbu, declared, final = read_def(arguments.def_file, vias, layers)

    stages = {
        "global route": read_geometry(arguments.global_route, "global_routing"),
        "placement": read_geometry(arguments.placement, "placement"),
        "clock tree": read_geometry(arguments.clock_tree, "placement"),
    }
    for stage in stages.values():
        stage["md5"] = md5(stage["odb"], "stage database")
        names = stage["names"]
        stage["unchanged"] = numpy.array([name in final and stage["pins"][name] == final[name]["pin_names"] for name in names])
        stage["clock"] = numpy.array([name in final and final[name]["use"] == "CLOCK" for name in names])
        share = float(stage["unchanged"].mean())
        if share < arguments.min_unchanged:
            fail(f"only {share:.1%} of the nets of {stage['odb']} keep their pins in the DEF (at least {arguments.min_unchanged:.0%})")

    lines = []
    lines.append(f"layout {arguments.def_file}")
    lines.append(f"layout md5 {digest}")
    lines.append(f"nets in the DEF {declared}")
    for label, stage in stages.items():
        lines.append(f"{label} geometry from {stage['odb']} md5 {stage['md5']}")
        lines.append(f"  nets estimated {len(stage['names'])}, with the DEF's pins {int(stage['unchanged'].sum())}, clock nets among them {int((stage['unchanged'] & stage['clock']).sum())}")

    # global route geometry
    grt = stages["global route"]
    used = [name for name in ROUTING_ORDER if name in grt["r_length"]
            and float(grt["r_length"][name].sum()) >= USED_LENGTH_UM and int((grt["r_length"][name] > 0.01).sum()) >= USED_NETS]
    if not used:
        fail("the global-route estimate carries wire on no routing layer")
    unused = [name for name in grt["r_length"] if name not in used and float(grt["r_length"][name].sum()) > 1.0]
    if unused:
        fail(f"the global-route estimate has wire on layers too lightly used to fit: {', '.join(unused)}")
    cuts = [name for name in grt["vias"] if float(grt["vias"][name].sum()) > 0.5]
    for cut in cuts:
        if cut_resistance.get(cut) is None:
            fail(f"the technology LEF gives no resistance of cut layer {cut}")
    lef_values = {}
    for name in used:
        layer = layers[name]
        if not layer["width"] or layer["resistance"] is None or layer["capacitance"] is None:
            fail(f"the technology LEF gives no width, resistance or capacitance of layer {name}")
        area, edge = layer["capacitance"]
        lef_values[name] = {"resistance": layer["resistance"] / layer["width"], "capacitance": area * layer["width"] + 2.0 * edge}

    lines.append("")
    lines.append("global-route estimate by layer (all nets)     R length mm   C length mm")
    for name in used:
        lines.append(f"  {name:<10}                                  {grt['r_length'][name].sum() / 1000:10.3f}    {grt['c_length'][name].sum() / 1000:10.3f}")
    lines.append("global-route vias by cut layer (all nets)      vias   kit LEF ohm per via")
    for cut in cuts:
        lines.append(f"  {cut:<10}                               {grt['vias'][cut].sum():10.0f}   {cut_resistance[cut]:6.2f}")

    grt_r_length = numpy.column_stack([grt["r_length"][name] for name in used])
    grt_c_length = numpy.column_stack([grt["c_length"][name] for name in used])
    grt_vias = sum(grt["vias"][cut] * cut_resistance[cut] for cut in cuts) + grt["base_r"]

    # placement geometry
    place = stages["placement"]
    tree = stages["clock tree"]
    for label, stage in (("placement", place), ("clock tree", tree)):
        # nets that answer to -clock when no layer has a value take the layer values
        # once every layer has one, as in the flow, so -clock is fitted on them but
        # governs their estimate only where the layer values are missing
        stage["clock_priced"] = stage["run_clock"] > 1e-6
        stage["trunk"] = stage["run_layers"] > 1e-6
        stage["signal_priced"] = ~stage["clock_priced"] & ~stage["trunk"]
        stage["via_r"] = sum(stage["vias"][cut] * cut_resistance[cut] for cut in stage["vias"] if cut_resistance.get(cut) is not None) + stage["base_r"]
        counted = [cut for cut in stage["vias"] if float(stage["vias"][cut].sum()) > 0.5]
        lines.append(f"{label} estimate: nets priced by set_wire_rc -signal {int(stage['signal_priced'].sum())} (clock nets among them {int((stage['signal_priced'] & stage['clock']).sum())}),"
                     f" by -clock without layer values {int(stage['clock_priced'].sum())}, by the layer values once set {int(stage['trunk'].sum())}")
        lines.append(f"  vias counted on {', '.join(counted) if counted else 'no cut layer'}, {float(sum(stage['vias'][cut].sum() for cut in counted)):.0f} in all")

    results = {}
    for corner, path in corners:
        units, extracted = read_spef(path)
        lines.append("")
        lines.append(f"corner {corner}: {path}")
        lines.append(f"  units C {units['C'][0]:g} {units['C'][1]}, R {units['R'][0]:g} {units['R'][1]}")

        def target(stage):
            names = stage["names"]
            c = numpy.array([extracted[name][0] if name in extracted else 0.0 for name in names]) * 1e3
            r = numpy.array([extracted[name][1] if name in extracted else 0.0 for name in names])
            return c, r

        # global route: R per layer after the kit's vias, C per layer
        c_ext, r_ext = target(grt)
        fit = grt["unchanged"] & (c_ext > 0) & (r_ext > 0)
        if int(fit.sum()) < 1000:
            fail(f"corner {corner}: only {int(fit.sum())} unchanged nets of the global route are extracted")
        # resistance is left as fitted, because vias set the median of the short nets and
        # scaling the wire to move it would spoil the long nets that timing rests on
        r_layer = fit_relative(grt_r_length[fit], r_ext[fit] - grt_vias[fit], r_ext[fit])
        c_layer = fit_relative(grt_c_length[fit], c_ext[fit], c_ext[fit])
        c_layer *= calibrate((numpy.zeros(len(c_ext)), grt_c_length @ c_layer), c_ext, [fit])
        for index, name in enumerate(used):
            check_plausible(corner, "resistance", name, r_layer[index], lef_values[name]["resistance"], "ohm/um")
            check_plausible(corner, "capacitance", name, c_layer[index] * 1e-3, lef_values[name]["capacitance"], "pF/um")
        r_model = grt_r_length @ r_layer + grt_vias
        c_model = grt_c_length @ c_layer
        grt_fit = {"r": r_layer, "c": c_layer, "r_model": r_model, "c_model": c_model, "r_ext": r_ext, "c_ext": c_ext, "fit": fit}

        lines.append(f"  global route, nets in the fit {int(fit.sum())} (unchanged pins, extracted)")
        lines.append("  fitted per layer        R ohm/um     C fF/um")
        for index, name in enumerate(used):
            lines.append(f"    {name:<10}        {r_layer[index]:10.4f}  {c_layer[index]:10.5f}")
        lines.append("  ratio estimate/extracted        nets   median    p10    p90")
        for quantity, model, ext in (("R", r_model, r_ext), ("C", c_model, c_ext)):
            lines.append(f"   {quantity}")
            lines.append(ratio_row("signal", model, ext, fit & ~grt["clock"]))
            lines.append(ratio_row("clock", model, ext, fit & grt["clock"]))
            length = grt_r_length.sum(axis=1)
            lines.append(ratio_row("signal, 100 um or more", model, ext, fit & ~grt["clock"] & (length >= 100)))

        # placement: one value per kind, after the vias that the estimator counts
        wire = {}
        for kind, stage, mask_name, regressor in (("signal", place, "signal_priced", None), ("clock", tree, "clock_priced", "run_clock")):
            c_ext, r_ext = target(stage)
            length = stage[regressor] if regressor else stage["base_c"]
            mask = stage["unchanged"] & stage[mask_name] & (c_ext > 0) & (r_ext > 0) & (length > 0)
            if kind == "signal":
                mask &= ~stage["clock"]
            if int(mask.sum()) < 20:
                fail(f"corner {corner}: only {int(mask.sum())} unchanged {kind} nets of {stage['odb']} are priced by set_wire_rc -{kind}")
            r_value = fit_relative(length[mask][:, None], r_ext[mask] - stage["via_r"][mask], r_ext[mask])[0]
            c_value = fit_relative(length[mask][:, None], c_ext[mask], c_ext[mask])[0]
            c_value *= calibrate((numpy.zeros(len(c_ext)), length * c_value), c_ext, [mask])
            check_plausible(corner, "resistance", f"{kind} wires", r_value, min(value["resistance"] for value in lef_values.values()), "ohm/um")
            check_plausible(corner, "capacitance", f"{kind} wires", c_value * 1e-3, min(value["capacitance"] for value in lef_values.values()), "pF/um")
            r_model = length * r_value + stage["via_r"]
            c_model = length * c_value
            wire[kind] = {"r": r_value, "c": c_value}
            lines.append(f"  {kind} wires at {'placement' if kind == 'signal' else 'the clock tree'}, nets in the fit {int(mask.sum())}: R {r_value:.4f} ohm/um, C {c_value:.5f} fF/um")
            lines.append(ratio_row(f"R {kind}", r_model, r_ext, mask))
            lines.append(ratio_row(f"C {kind}", c_model, c_ext, mask))
        results[corner] = {"grt": grt_fit, "wire": wire}

    # examples
    first = results[corners[0][0]]["grt"]
    length = grt_r_length.sum(axis=1)
    order = [index for index in numpy.argsort(length, kind="stable") if first["fit"][index]]
    picks = []
    for clock in (False, True):
        group = [index for index in order if bool(grt["clock"][index]) == clock]
        for fraction in ((0.5, 0.9, 0.999) if not clock else (0.5, 0.99)):
            if group:
                picks.append(group[min(len(group) - 1, int(fraction * len(group)))])
    lines.append("")
    lines.append(f"example nets, global route, corner {corners[0][0]}")
    for index in list(dict.fromkeys(picks))[:arguments.examples]:
        name = grt["names"][index]
        layout = " ".join(f"{layer}:{grt['r_length'][layer][index]:.1f}" for layer in used if grt["r_length"][layer][index] > 0.05)
        via_text = " ".join(f"{cut}:{grt['vias'][cut][index]:.0f}" for cut in cuts if grt["vias"][cut][index] > 0.5)
        lines.append(f"    {name} ({final[name]['use'].lower()}, {final[name]['pins']} pins)")
        lines.append(f"      estimated length um {layout}   vias {via_text}")
        lines.append(f"      R extracted {first['r_ext'][index]:9.2f} ohm, estimated {first['r_model'][index]:9.2f} (vias {grt_vias[index]:.1f})"
                     f"   C extracted {first['c_ext'][index]:8.3f} fF, estimated {first['c_model'][index]:8.3f}")

    # tcl
    command = " ".join(shlex.quote(word) for word in [os.path.relpath(sys.argv[0])] + sys.argv[1:])
    out = []
    out.append("# generated by scripts/fit_wire_rc.py, do not edit")
    out.append(f"# command: $PYTHON_EXE {command}")
    out.append(f"# layout {arguments.def_file} md5 {digest}")
    for corner, path in corners:
        out.append(f"# corner {corner} from {path} md5 {md5(path, 'SPEF')}")
    for label, stage in stages.items():
        out.append(f"# {label} geometry from {os.path.relpath(stage['odb'])}")
    out.append("# units kohm/um and pF/um, as the Liberty files give kohm and pF")
    if arguments.every_corner and len(corners) != 1:
        fail(f"one set of values for every corner needs one SPEF, not {len(corners)}")
    for corner, _ in corners:
        option = "" if arguments.every_corner else f"-corner {corner} "
        out.append("")
        out.append(f"# {corner}, for every corner" if arguments.every_corner else f"# {corner}")
        entry = results[corner]
        for index, name in enumerate(used):
            out.append(f"set_layer_rc {option}-layer {name} -resistance {entry['grt']['r'][index] * 1e-3:.5E} -capacitance {entry['grt']['c'][index] * 1e-3:.5E}")
        for kind in ("signal", "clock"):
            value = entry["wire"][kind]
            out.append(f"set_wire_rc {option}-{kind} -resistance {value['r'] * 1e-3:.5E} -capacitance {value['c'] * 1e-3:.5E}")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.tcl)), exist_ok=True)
    with open(arguments.tcl, "w") as stream:
        stream.write("\n".join(out) + "\n")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"PASS fit_wire_rc: wrote {arguments.tcl} and {arguments.report}")


if __name__ == "__main__":
    main()
