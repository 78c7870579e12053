# ============================================================================
# pin_order.py  Reader of the written pin order
# ============================================================================

import re
import sys

EDGES = ("west", "east", "south", "north")
PIN_WIDTH_UM = 0.024
PIN_DEPTH_UM = 0.384


class PinOrderError(Exception):
    pass


def expand(token):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", token)
    if not match:
        return [token]
    name, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def load(path):
    """Return one dict per port: port, edge, layer, position_um, in file order."""
    pins = []
    seen = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) < 5:
                raise PinOrderError(f"{path}:{number}: a group needs edge, layer, start, pitch and ports")
            edge, layer, start, pitch = fields[:4]
            if edge not in EDGES:
                raise PinOrderError(f"{path}:{number}: unknown edge {edge}")
            try:
                start, pitch = float(start), float(pitch)
            except ValueError:
                raise PinOrderError(f"{path}:{number}: start and pitch must be numbers") from None
            ports = [port for token in fields[4:] for port in expand(token)]
            for index, port in enumerate(ports):
                if port in seen:
                    raise PinOrderError(f"{path}:{number}: {port} is placed twice")
                seen.add(port)
                pins.append({"port": port, "edge": edge, "layer": layer,
                             "position_um": round(start + index * pitch, 4)})
    return pins


if __name__ == "__main__":
    for pin in load(sys.argv[1]):
        print(f"{pin['edge']:6s} {pin['layer']:3s} {pin['position_um']:9.3f} {pin['port']}")
