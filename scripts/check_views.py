# ============================================================================
# check_views.py  Sanity of the hand-off views
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import pin_order

LOOP_CORNERS = ["SS", "TT", "FF"]
LOOP_PATHS = ["residual_to_factor", "factor_to_residual", "residual_to_residual", "loop_through_factor"]
VIEW_NAMES = (["{d}.gds", "{d}.lef", "{d}.v", "{d}_pin_order.txt", "{d}_func.sdc", "{d}_shift.sdc",
               "{d}_SS.lib", "{d}_FF.lib"]
              + [f"{{d}}_{corner}.spef" for corner in LOOP_CORNERS]
              + [f"{{d}}_loop_{corner}.rpt" for corner in LOOP_CORNERS])
GDS_HEADER = bytes([0x00, 0x06, 0x00, 0x02])


# ----------------------------------------------------------------------------
# DEF: die and ports
# ----------------------------------------------------------------------------

def read_def(path):
    units = None
    die = None
    ports = {}
    in_pins = False
    name = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = numbers[:4]
            elif words[0] == "PINS":
                in_pins = True
            elif in_pins and words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                if words[0] == "-":
                    name = words[1]
                    ports[name] = "SIGNAL"
                if "USE" in words and name is not None:
                    ports[name] = words[words.index("USE") + 1]
    if units is None or die is None or not ports:
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS section")
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    return width, height, 1.0 / units, ports


# ----------------------------------------------------------------------------
# LEF: macro, pins and obstructions
# ----------------------------------------------------------------------------

def number_or_word(word):
    try:
        return float(word)
    except ValueError:
        return word


def read_lef(path, design):
    """SIZE, {pin: {layer: rects}}, OBS {layer: rects} and ORIGIN, FOREIGN, DIRECTION, USE, PORTs"""
    size = None
    pins = {}
    obstructions = {}
    statements = {"macro": {}, "pins": {}}
    shapes = None
    pin = None
    layer = None
    in_macro = False
    with open(path) as text:
        for line in text:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[:2] == ["MACRO", design]:
                in_macro = True
            elif not in_macro:
                continue
            elif words[:2] == ["END", design]:
                break
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] in ("ORIGIN", "FOREIGN") and pin is None:
                statements["macro"][words[0]] = tuple(number_or_word(word) for word in words[1:])
            elif words[0] == "PIN":
                if words[1] in pins:
                    raise ValueError(f"{path}: PIN {words[1]} is given twice")
                shapes = pins.setdefault(words[1], {})
                pin = statements["pins"][words[1]] = {"DIRECTION": None, "USE": None, "PORT": []}
            elif words[0] in ("DIRECTION", "USE") and pin is not None:
                pin[words[0]] = " ".join(words[1:])
            elif words[0] == "PORT" and pin is not None:
                pin["PORT"].append([])
            elif words[0] == "OBS":
                shapes = obstructions
                pin = None
            elif words[0] == "LAYER" and shapes is not None:
                layer = words[1]
            elif words[0] == "RECT" and shapes is not None:
                rect = tuple(float(word) for word in words[1:5])
                shapes.setdefault(layer, []).append(rect)
                if pin is not None:
                    pin["PORT"][-1].append((layer, rect))
            elif words[0] in ("POLYGON", "VIA"):
                raise ValueError(f"{path}: {words[0]} shapes are not read by this check")
    if not in_macro:
        raise ValueError(f"{path}: no MACRO {design}")
    return size, pins, obstructions, statements


def covers(rect, area, grid):
    return (rect[0] <= area[0] + grid and rect[1] <= area[1] + grid
            and rect[2] >= area[2] - grid and rect[3] >= area[3] - grid)


def check_lef(path, design, die_width, die_height, grid, ports):
    faults = []
    size, pins, obstructions, _ = read_lef(path, design)
    if size is None:
        faults.append(f"{path}: MACRO {design} has no SIZE")
    elif abs(size[0] - die_width) > grid / 2 or abs(size[1] - die_height) > grid / 2:
        faults.append(f"{path}: SIZE {size[0]} BY {size[1]} against the die's {die_width} BY {die_height}")
    missing = sorted(set(ports) - set(pins))
    if missing:
        faults.append(f"{path}: {len(missing)} ports without a PIN, first {missing[:5]}")
    extra = sorted(set(pins) - set(ports))
    if extra:
        faults.append(f"{path}: {len(extra)} PINs that are no port, first {extra[:5]}")

    # A pin layer blocked over the whole die shuts its pins in, and the router
    # at the top finds no access to them.
    die = (0.0, 0.0, die_width, die_height)
    pin_layers = {layer for layers in pins.values() for layer in layers}
    shut = sorted(layer for layer in pin_layers
                  if any(covers(rect, die, grid) for rect in obstructions.get(layer, [])))
    if shut:
        faults.append(f"{path}: obstructions cover the whole die on the pin layers {shut}")
    shapeless = sorted(name for name, layers in pins.items() if not layers)
    if shapeless:
        faults.append(f"{path}: {len(shapeless)} PINs without a shape, first {shapeless[:5]}")
    obstruction_count = sum(len(rects) for rects in obstructions.values())
    print(f"lef      {path.name}: MACRO {design} SIZE {size}, {len(pins)} pins, "
          f"{obstruction_count} obstructions on {len(obstructions)} layers")
    return faults


# ----------------------------------------------------------------------------
# LEF pins against the written pin order
# ----------------------------------------------------------------------------

def pin_place(rect, width, height, grid):
    """Edge, centre along it, width along it and depth into the die of a pin shape."""
    x1, y1, x2, y2 = rect
    if abs(x1) <= grid:
        return "west", (y1 + y2) / 2, y2 - y1, x2
    if abs(x2 - width) <= grid:
        return "east", (y1 + y2) / 2, y2 - y1, width - x1
    if abs(y1) <= grid:
        return "south", (x1 + x2) / 2, x2 - x1, y2
    if abs(y2 - height) <= grid:
        return "north", (x1 + x2) / 2, x2 - x1, height - y1
    return None


def check_pin_order(path, design, order_path, ports, grid):
    faults = []
    size, pins, _, _ = read_lef(path, design)
    if size is None:
        return [f"{path}: MACRO {design} has no SIZE"]
    order = {entry["port"]: entry for entry in pin_order.load(order_path)}
    signal_pins = {name: layers for name, layers in pins.items()
                   if ports.get(name, "SIGNAL") not in ("POWER", "GROUND")}

    unplaced = sorted(set(signal_pins) - set(order))
    if unplaced:
        faults.append(f"{path}: {len(unplaced)} pins that {order_path} does not place, first {unplaced[:5]}")
    absent = [port for port in order if port not in signal_pins]
    if absent:
        faults.append(f"{path}: {len(absent)} ports of {order_path} without a PIN, first {absent[:5]}")

    misplaced = []
    tolerance = 0.001
    for port, entry in order.items():
        if port not in signal_pins:
            continue
        want = (f"{entry['edge']} {entry['layer']} {entry['position_um']:.3f} um, "
                f"{pin_order.PIN_WIDTH_UM} wide, {pin_order.PIN_DEPTH_UM} deep")
        shapes = [(layer, rect) for layer, rects in signal_pins[port].items() for rect in rects]
        if len(shapes) != 1:
            misplaced.append(f"pin order: {port} has {len(shapes)} shapes, where the pin order has one "
                             f"at {want}")
            continue
        layer, rect = shapes[0]
        place = pin_place(rect, size[0], size[1], grid)
        if place is None:
            misplaced.append(f"pin order: {port} at {rect} on {layer} touches no edge, "
                             f"where the pin order has {want}")
            continue
        edge, centre, width, depth = place
        if (edge != entry["edge"] or layer != entry["layer"]
                or abs(centre - entry["position_um"]) > tolerance
                or abs(width - pin_order.PIN_WIDTH_UM) > tolerance
                or abs(depth - pin_order.PIN_DEPTH_UM) > tolerance):
            misplaced.append(f"pin order: {port} is at {edge} {layer} {centre:.3f} um, "
                             f"{width:.3f} wide, {depth:.3f} deep, where the pin order has {want}")
    if misplaced:
        faults.append(f"{path}: {len(misplaced)} of {len(order)} pins are off the written pin order, "
                      f"the first {min(len(misplaced), 10)} below")
        faults += misplaced[:10]
    print(f"pins     {path.name}: {len(order) - len(absent) - len(misplaced)} of {len(order)} pins "
          f"in the order of {order_path.name}")
    return faults


# ----------------------------------------------------------------------------
# LEF against the abstract of the release it replaces
# ----------------------------------------------------------------------------

def numbers_text(values):
    return " ".join(format(value, ".10g") if isinstance(value, float) else value for value in values)


def size_text(size):
    return "none" if size is None else f"{size[0]:.10g} BY {size[1]:.10g}"


def shape_text(shape):
    return f"{shape[0]} ({numbers_text(shape[1])})"


def compare_shapes(name, ports, reference_ports):
    differences = []
    shapes = Counter(shape for port in ports for shape in port)
    reference_shapes = Counter(shape for port in reference_ports for shape in port)
    extra = sorted((shapes - reference_shapes).elements())
    missing = sorted((reference_shapes - shapes).elements())
    if len(extra) == len(missing):
        for shape, reference_shape in zip(extra, missing):
            differences.append(f"reference pin: {name} shape {shape_text(shape)} differs from the "
                               f"reference's {shape_text(reference_shape)}")
    else:
        differences += [f"reference pin: {name} shape {shape_text(shape)} has no match in the reference"
                        for shape in extra]
        differences += [f"reference pin: {name} lacks the reference's shape {shape_text(shape)}"
                        for shape in missing]
    grouped = sorted(sorted(port) for port in ports)
    reference_grouped = sorted(sorted(port) for port in reference_ports)
    if not differences and grouped != reference_grouped:
        differences.append(f"reference pin: {name} PORT grouping differs from the reference's "
                           f"({len(ports)} PORTs against {len(reference_ports)})")
    return differences


def check_reference(path, design, reference_path):
    try:
        reference_size, _, _, reference = read_lef(reference_path, design)
    except (OSError, ValueError) as error:
        return [f"reference macro: cannot use the reference abstract ({error})"]
    size, _, _, statements = read_lef(path, design)

    # Macro
    differences = []
    if size != reference_size:
        differences.append(f"reference macro: SIZE {size_text(size)} differs from the "
                           f"reference's {size_text(reference_size)}")
    for keyword in ("ORIGIN", "FOREIGN"):
        value = statements["macro"].get(keyword)
        reference_value = reference["macro"].get(keyword)
        if value != reference_value:
            differences.append(f"reference macro: {keyword} {numbers_text(value or ('none',))} differs "
                               f"from the reference's {numbers_text(reference_value or ('none',))}")

    # Pin set
    pins = statements["pins"]
    reference_pins = reference["pins"]
    differences += [f"reference pin: {name} of the reference is missing"
                    for name in reference_pins if name not in pins]
    differences += [f"reference pin: {name} is not in the reference"
                    for name in pins if name not in reference_pins]

    # Each pin
    common = [name for name in reference_pins if name in pins]
    for name in common:
        for keyword in ("DIRECTION", "USE"):
            value = pins[name][keyword]
            reference_value = reference_pins[name][keyword]
            if value != reference_value:
                differences.append(f"reference pin: {name} {keyword} {value or 'none'} differs from the "
                                   f"reference's {reference_value or 'none'}")
        differences += compare_shapes(name, pins[name]["PORT"], reference_pins[name]["PORT"])

    # Pin order
    order = [name for name in pins if name in reference_pins]
    moved = [position for position, (name, reference_name) in enumerate(zip(order, common))
             if name != reference_name]
    if moved:
        position = moved[0]
        differences.append(f"reference pin order: {len(moved)} of {len(common)} pins are at another "
                           f"place, first place {position + 1} holds {order[position]} where the "
                           f"reference has {common[position]}")

    if differences:
        plural = "s" if len(differences) > 1 else ""
        return [f"{path}: {len(differences)} difference{plural} from the reference abstract "
                f"{reference_path}, each below"] + differences
    print(f"drop-in  {path.name}: MACRO {design} as in the reference {reference_path}, "
          f"{len(common)} pins compared")
    return []


# ----------------------------------------------------------------------------
# Loop reports
# ----------------------------------------------------------------------------

def check_loop_report(path):
    rows = {}
    in_table = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:3] == ["path", "setup_ps", "hold_ps"]:
                in_table = True
            elif in_table and not words:
                break
            elif in_table:
                try:
                    rows[words[0]] = (float(words[1]), float(words[2]))
                except (IndexError, ValueError):
                    return [f"{path}: cannot read the slack row {line.strip()!r}"]
    if not in_table:
        return [f"{path}: no slack table"]
    missing = [name for name in LOOP_PATHS if name not in rows]
    if missing:
        return [f"{path}: the slack table has no row for {', '.join(missing)}"]
    setup, hold = rows["loop_through_factor"]
    direct_setup, direct_hold = rows["residual_to_residual"]
    print(f"loop     {path.name}: through the factor setup {setup:.1f} hold {hold:.1f} ps, "
          f"residual to residual setup {direct_setup:.1f} hold {direct_hold:.1f} ps")
    return []


# ----------------------------------------------------------------------------
# Liberty: groups and attributes
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("file", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            values = [word.strip('"') for word in tokens[position + 2:close] if word != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ""
            if after == "{":
                group = Group(token, values)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes.setdefault(token, values)
                position = close + 2 if after == ";" else close + 1
        else:
            raise ValueError(f"{path}: cannot read the Liberty near token {position} ({token!r})")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root


def model_pins(cell):
    pins = {}
    for pin in cell.find("pin"):
        pins[pin.names[0]] = pin
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            pins[pin.names[0]] = pin
    return pins


def first_value(table):
    values = table.attributes.get("values", [])
    numbers = re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", " ".join(values))
    return float(numbers[0]) if numbers else None


def clock_to_output(pins):
    """{(pin, clock, early or late, rise or fall): first table entry}"""
    delays = {}
    for name, pin in pins.items():
        for timing in pin.find("timing"):
            if timing.attributes.get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            clock = timing.attributes.get("related_pin")
            # The model keeps early times in the groups with an sdf_cond.
            side = "early" if "sdf_cond" in timing.attributes else "late"
            for table in timing.groups:
                if table.kind in ("cell_rise", "cell_fall"):
                    delays[(name, clock, side, table.kind)] = first_value(table)
    return delays


def check_liberty(path, design, ports, clocks, untimed):
    faults = []
    library = read_liberty(path)
    cells = [cell for top in library.find("library") for cell in top.find("cell")
             if cell.names == [design]]
    if not cells:
        return [f"{path}: no cell {design}"], {}
    pins = model_pins(cells[0])
    signal_ports = {name for name, use in ports.items() if use not in ("POWER", "GROUND")}
    missing = sorted(signal_ports - set(pins))
    if missing:
        faults.append(f"{path}: {len(missing)} ports without a pin, first {missing[:5]}")

    related = {}
    for name, pin in pins.items():
        for timing in pin.find("timing"):
            clock = timing.attributes.get("related_pin")
            if clock:
                related.setdefault(name, set()).add(clock)
    unclocked = sorted(name for name in signal_ports - set(clocks) - set(untimed)
                       if not related.get(name, set()) & set(clocks))
    if unclocked:
        faults.append(f"{path}: {len(unclocked)} ports without an arc to {' or '.join(clocks)}, "
                      f"first {unclocked[:5]}")
    counts = {clock: sum(1 for name in signal_ports - set(clocks) if clock in related.get(name, set()))
              for clock in clocks}
    for clock, count in counts.items():
        if not count:
            faults.append(f"{path}: no arc is relative to {clock}")
    delays = clock_to_output(pins)
    listed = ", ".join(f"{count} ports on {clock}" for clock, count in counts.items())
    print(f"liberty  {Path(path).name}: cell {design}, {len(pins)} pins, {listed}, "
          f"{len(delays)} clock-to-output tables")
    return faults, delays


# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

def check_corners(slow_path, slow, fast_path, fast):
    faults = []
    if not slow or set(slow) != set(fast):
        only = sorted(set(slow) ^ set(fast))
        faults.append(f"{slow_path} and {fast_path} differ in their clock-to-output arcs "
                      f"({len(only)} apart, first {only[:3]})")
    common = sorted(set(slow) & set(fast))
    inverted = [key for key in common if slow[key] is None or fast[key] is None or slow[key] <= fast[key]]
    if inverted:
        key = inverted[0]
        faults.append(f"{len(inverted)} of {len(common)} clock-to-output arcs are no slower in "
                      f"{slow_path} than in {fast_path}, first {key[0]} from {key[1]} "
                      f"{key[2]} {key[3]}: {slow[key]} against {fast[key]} ps")
    elif common:
        least = min(common, key=lambda key: slow[key] / fast[key])
        print(f"corners  clock-to-output slow over fast at least {slow[least] / fast[least]:.2f} "
              f"({least[0]} {least[2]} {least[3]}: {slow[least]} against {fast[least]} ps)")
    return faults


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Sanity of the hand-off views")
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--design", default="rlnc_decoder")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--untimed", action="append", default=[])
    parser.add_argument("--lef", type=Path, help="abstract in place of the folder's")
    parser.add_argument("--slow", type=Path, help="slow model in place of the folder's")
    parser.add_argument("--fast", type=Path, help="fast model in place of the folder's")
    parser.add_argument("--reference-lef", type=Path, help="abstract of the release this one must replace")
    args = parser.parse_args()

    design = args.design
    faults = []
    for pattern in VIEW_NAMES:
        path = args.views / pattern.format(d=design)
        if not path.is_file() or path.stat().st_size == 0:
            faults.append(f"{path}: missing or empty")
    if faults:
        print("\n".join(faults))
        print(f"check_views: FAIL, {len(faults)} faults")
        return 1

    with open(args.views / f"{design}.gds", "rb") as stream:
        if stream.read(4) != GDS_HEADER:
            faults.append(f"{args.views / f'{design}.gds'}: no GDSII header record")

    die_width, die_height, grid, ports = read_def(args.def_file)
    lef_path = args.lef or args.views / f"{design}.lef"
    faults += check_lef(lef_path, design, die_width, die_height, grid, ports)
    faults += check_pin_order(lef_path, design, args.views / f"{design}_pin_order.txt", ports, grid)
    if args.reference_lef:
        faults += check_reference(lef_path, design, args.reference_lef)
    for corner in LOOP_CORNERS:
        faults += check_loop_report(args.views / f"{design}_loop_{corner}.rpt")

    slow_path = args.slow or args.views / f"{design}_SS.lib"
    fast_path = args.fast or args.views / f"{design}_FF.lib"
    slow_faults, slow = check_liberty(slow_path, design, ports, args.clock, args.untimed)
    fast_faults, fast = check_liberty(fast_path, design, ports, args.clock, args.untimed)
    faults += slow_faults + fast_faults
    faults += check_corners(slow_path, slow, fast_path, fast)

    for fault in faults:
        print(fault)
    if faults:
        print(f"check_views: FAIL, {len(faults)} faults")
        return 1
    print("check_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
