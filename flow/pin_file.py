"""Place a level's pins from its pin file (flow/pins/DESIGN.pins)."""

EDGE_MARGIN_UM = 2.0


def read_pin_file(path):
    """Edge name to a list of (layer, pin, centre flag), in file order."""
    edges = {}
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        edge, layer, pin = fields[:3]
        edges.setdefault(edge, []).append((layer, pin, fields[3:] == ["centre"]))
    return edges


def spread(count, start, end):
    """Centres of count even slots between start and end."""
    if count == 0:
        return []
    pitch = (end - start) / count
    return [start + (i + 0.5) * pitch for i in range(count)]


def place_pins(design, path, side_pitch_um):
    """North pins spread over the edge, a centre pin at its middle, the west
    edge spread over its height, the east edge packed from the north end."""
    block = design.getBlock()
    die = block.getDieArea()
    to_um = 1.0 / block.getDbUnitsPerMicron()
    left, bottom = die.xMin() * to_um, die.yMin() * to_um
    right, top = die.xMax() * to_um, die.yMax() * to_um
    edges = read_pin_file(path)

    names = {pin for pins in edges.values() for _, pin, _ in pins}
    ports = {bterm.getName() for bterm in block.getBTerms()}
    if names != ports:
        raise SystemExit(f"pin file and netlist differ: only in file {sorted(names - ports)[:10]}, "
                         f"only in netlist {sorted(ports - names)[:10]}")

    locations = []
    north = edges.get("north", [])
    centre = [i for i, (_, _, fixed) in enumerate(north) if fixed]
    if centre:
        middle = (left + right) / 2
        split = centre[0]
        west_half = spread(split, left + EDGE_MARGIN_UM, middle - EDGE_MARGIN_UM / 2)
        east_half = spread(len(north) - split - 1, middle + EDGE_MARGIN_UM / 2, right - EDGE_MARGIN_UM)
        xs = west_half + [middle] + east_half
    else:
        xs = spread(len(north), left + EDGE_MARGIN_UM, right - EDGE_MARGIN_UM)
    locations += [(layer, pin, x, top) for (layer, pin, _), x in zip(north, xs)]

    west = edges.get("west", [])
    ys = spread(len(west), bottom + EDGE_MARGIN_UM, top - EDGE_MARGIN_UM)[::-1]
    locations += [(layer, pin, left, y) for (layer, pin, _), y in zip(west, ys)]

    east = edges.get("east", [])
    ys = [top - EDGE_MARGIN_UM - (i + 0.5) * side_pitch_um for i in range(len(east))]
    locations += [(layer, pin, right, y) for (layer, pin, _), y in zip(east, ys)]

    for layer, pin, x, y in locations:
        design.evalTclString(
            f"place_pin -pin_name {{{pin}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
            f"-force_to_die_boundary -placed_status")
    return len(locations)
