#!/usr/bin/env python3

import fnmatch
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.environ.get("FLOW_PLATFORM", "/opt/orfs/flow/platforms/asap7")

UTILIZATION = 0.48
UTILIZATION_TOLERANCE = 0.02
ASPECT_RATIO = 1.5
MACRO_HALO = 2.16
CORRIDOR_WIDTH = 40.0
CORRIDOR_OFFSET = -6.48
LINK_STRIP = 14.0
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CHAINS = {"clk_link": 28, "clk_mesh": 3, "clk_ring": 1}

# Port groups: patterns, edge, span along the edge as fractions of its length
PIN_GROUPS = [
    (["host_req_*"], "west", 0.5, 1.0),
    (["walk_*"], "west", 0.3, 0.7),
    (["host_rsp_*"], "west", 0.0, 0.5),
    (["link_rx_*"], "east", 0.5, 1.0),
    (["link_ack_*", "link_replay_*"], "east", 0.3, 0.7),
    (["link_tx_*"], "east", 0.0, 0.5),
    (["mesh_in_*"], "south", "corridor", None),
    (["clk_link", "clk_mesh", "rst_link_n", "rst_mesh_n"], "south", 0.3, 0.7),
    (["mesh_out_*"], "north", "corridor", None),
    (["ring_*", "clk_ring", "rst_ring_n"], "north", 0.0, 0.25),
    (["test_mode", "scan_en", "scan_in*", "scan_out*"], "north", 0.75, 1.0),
]
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}

# Macro roles: master and instance name pattern
MACROS = {
    "translation_0": ("fakeram_256x64", "*u_way0*"),
    "translation_1": ("fakeram_256x64", "*u_way1*"),
    "replay_0": ("fakeram_256x128", "*u_slot0*"),
    "replay_1": ("fakeram_256x128", "*u_slot1*"),
    "replay_2": ("fakeram_256x128", "*u_slot2*"),
    "replay_3": ("fakeram_256x128", "*u_slot3*"),
    "replay_check": ("fakeram_256x64", "*u_check*"),
    "tracker_0": ("fakeregfile_128x64", "*u_bank0*"),
    "tracker_1": ("fakeregfile_128x64", "*u_bank1*"),
}

# DEF orientation names for R0 and MY
R0 = "N"
MY = "FN"

failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


# LEF

def read_lef(paths):
    sizes = {}
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs[macro] = set()
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return sizes, outputs


# DEF

class Design:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in die.groups()]
        self.rows = []
        for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = (int(value) for value in row.groups())
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
        self.components = {}
        self.halos = {}
        for statement in self.section(text, "COMPONENTS"):
            words = statement.split()
            name, master = words[1], words[2]
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            location = None
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4))
            self.components[name] = (master, location)
            halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", statement)
            if halo:
                self.halos[name] = [int(value) / self.units for value in halo.groups()]
        self.pins = {}
        self.directions = {}
        for statement in self.section(text, "PINS"):
            name = statement.split()[1]
            layer = re.search(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            use = re.search(r"\+ USE (\S+)", statement)
            direction = re.search(r"\+ DIRECTION (\S+)", statement)
            self.directions[name] = direction.group(1) if direction else None
            self.pins[name] = (
                layer.group(1) if layer else None,
                (int(place.group(1)) / self.units, int(place.group(2)) / self.units) if place else None,
                use.group(1) if use else "SIGNAL",
            )
        self.blockages = self.section(text, "BLOCKAGES")
        self.regions = self.section(text, "REGIONS")
        self.nets = {}
        for statement in self.section(text, "NETS"):
            name = statement.split()[1]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement)
        self.special = self.section(text, "SPECIALNETS")

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            return []
        return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def macro_box(design, name, sizes):
    master, (x, y, orient) = design.components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def find_macro(design, master, pattern):
    found = [name for name, (kind, _) in design.components.items()
             if kind == master and fnmatch.fnmatchcase(name.replace("\\", ""), pattern)]
    return found


def main():
    if len(sys.argv) != 3:
        print("usage: check_floorplan.py FLOORPLAN_DEF PLACED_DEF")
        return 1
    lefs = glob.glob(f"{PLATFORM}/lef/asap7sc7p5t_28_*_1x_220121a.lef")
    lefs += [f"{PLATFORM}/lef/{macro}.lef" for macro in ("fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64")]
    sizes, outputs = read_lef(lefs)
    floorplan = Design(sys.argv[1])
    placed = Design(sys.argv[2])

    # OUTLINE
    die_width = placed.die[2] - placed.die[0]
    die_height = placed.die[3] - placed.die[1]
    core_left = min(row[0] for row in floorplan.rows)
    core_bottom = min(row[1] for row in floorplan.rows)
    core_right = max(row[2] for row in floorplan.rows)
    core_top = max(row[1] for row in floorplan.rows) + 0.27
    core_width = core_right - core_left
    core_height = core_top - core_bottom
    check("outline", abs(die_width / die_height - ASPECT_RATIO) < 0.01 and abs(core_width / core_height - ASPECT_RATIO) < 0.01,
          f"die {die_width:.2f} x {die_height:.2f} um, core {core_width:.2f} x {core_height:.2f} um")

    # UTILIZATION AFTER THE SCAN SWAP
    missing = {master for master, _ in floorplan.components.values() if master not in sizes}
    area = sum(sizes[master][0] * sizes[master][1] for master, _ in floorplan.components.values()
               if master in sizes and not master.startswith("TAPCELL"))
    utilization = area / (core_width * core_height)
    check("utilization", not missing and abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"{100 * utilization:.2f}% of the core after the scan swap, target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}"
          + (f", masters without size {sorted(missing)}" if missing else ""))
    placed_area = sum(sizes[master][0] * sizes[master][1] for master, _ in placed.components.values() if master in sizes)
    print(f"INFO utilization after placement repair: {100 * placed_area / (core_width * core_height):.2f}%")

    # CONNECTIVITY
    drivers = {}
    sinks = {}
    port_net = {}
    for net, connections in placed.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                port_net[pin] = net
                if placed.directions.get(pin) == "OUTPUT":
                    sinks.setdefault(net, []).append(("PIN", pin))
                else:
                    drivers[net] = ("PIN", pin)
                continue
            master = placed.components.get(instance, ("?", None))[0]
            if pin in outputs.get(master, ()):
                drivers[net] = (instance, pin)
            else:
                sinks.setdefault(net, []).append((instance, pin))
    net_of = {}
    for net, connections in placed.nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    def passes(master):
        return master.startswith(("BUF", "INV", "HB"))

    def follow(net, wanted):
        # sinks of a net through buffers and inverters
        found = []
        stack = [net]
        visited = set()
        while stack:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in sinks.get(current, []):
                if instance == "PIN":
                    found.append((instance, pin))
                    continue
                master = placed.components[instance][0]
                if passes(master):
                    for out in outputs.get(master, ()):
                        if (instance, out) in net_of:
                            stack.append(net_of[(instance, out)])
                elif wanted(instance, pin):
                    found.append((instance, pin))
        return found

    # CORRIDOR
    # Stage 1 flops take mesh_in_* and stage 2 flops drive mesh_out_*, both through buffers at most
    middle = (core_left + core_right) / 2 + CORRIDOR_OFFSET
    corridor_left = middle - CORRIDOR_WIDTH / 2
    corridor_right = middle + CORRIDOR_WIDTH / 2
    stage1 = set()
    stage2 = set()
    for name in placed.pins:
        net = port_net.get(name)
        if net is None or not name.startswith("mesh_"):
            continue
        if name.startswith("mesh_in_"):
            stage1.update(instance for instance, pin in follow(net, lambda instance, pin: pin == "D") if instance != "PIN")
        else:
            source = drivers.get(net)
            while source and source[0] != "PIN" and passes(placed.components[source[0]][0]):
                source = drivers.get(net_of.get((source[0], "A")))
            if source and source[0] != "PIN":
                stage2.add(source[0])
    for stage, cells, edge in (("mesh stage 1", stage1, "south"), ("mesh stage 2", stage2, "north")):
        points = [placed.components[cell][1] for cell in cells]
        outside = [cell for cell, point in zip(cells, points)
                   if point is None or not corridor_left - 0.5 <= point[0] <= corridor_right + 0.5
                   or (edge == "south" and point[1] > core_bottom + 0.15 * core_height)
                   or (edge == "north" and point[1] < core_top - 0.15 * core_height)]
        check(stage, len(cells) >= 576 and not outside,
              f"{len(cells)} flops in the corridor against the {edge} edge" + (f", outside: {outside[:3]}" if outside else ""))

    # MACROS
    boxes = {}
    orients = {}
    for role, (master, pattern) in MACROS.items():
        found = find_macro(placed, master, pattern)
        if len(found) != 1 or placed.components[found[0]][1] is None:
            check(f"macro {role}", False, f"{len(found)} placed instances of {master} match {pattern}")
            continue
        boxes[role] = macro_box(placed, found[0], sizes)
        orients[role] = placed.components[found[0]][1][2]
        halo = placed.halos.get(found[0])
        check(f"keep-out {role}", halo is not None and min(halo) >= MACRO_HALO - 1e-6, f"halo {halo}")
        rows_inside = [row for row in placed.rows
                       if row[1] + 0.27 > boxes[role][1] - MACRO_HALO + 1e-6 and row[1] < boxes[role][3] + MACRO_HALO - 1e-6
                       and row[2] > boxes[role][0] - MACRO_HALO + 1e-6 and row[0] < boxes[role][2] + MACRO_HALO - 1e-6]
        check(f"rows cut {role}", not rows_inside, f"{len(rows_inside)} rows reach into the macro or its halo")
        # M4 pins sit on tracks when the macro's lower edge is on the 0.048 um grid
        on_grid = abs(boxes[role][1] / 0.048 - round(boxes[role][1] / 0.048)) < 1e-6
        check(f"pin tracks {role}", on_grid, f"lower edge at {boxes[role][1]:.3f} um")
    if len(boxes) == len(MACROS):
        north = lambda role: core_top - boxes[role][3] < 2.16 + 1e-6
        translation = ["translation_0", "translation_1"]
        translation.sort(key=lambda role: boxes[role][0])
        check("translation macros",
              all(north(role) and boxes[role][2] <= corridor_left for role in translation)
              and [orients[role] for role in translation] == [MY, R0],
              "against the north edge in the west half, the west one mirrored, pins facing one channel: "
              + ", ".join(f"{role} {orients[role]} at {boxes[role][0]:.2f},{boxes[role][1]:.2f}" for role in translation))
        replay = sorted([f"replay_{slot}" for slot in range(4)], key=lambda role: boxes[role][0])
        check("replay macros",
              all(north(role) and boxes[role][0] >= corridor_right for role in replay)
              and [orients[role] for role in replay] == [MY, R0, MY, R0]
              and core_right - boxes[replay[-1]][2] - MACRO_HALO >= LINK_STRIP,
              "against the north edge in the east half, two mirrored pairs, set back "
              f"{core_right - boxes[replay[-1]][2]:.2f} um from the east edge")
        check("replay check macro",
              boxes["replay_check"][0] >= corridor_right
              and boxes["replay_check"][3] <= min(boxes[role][1] for role in replay),
              f"at {boxes['replay_check'][0]:.2f},{boxes['replay_check'][1]:.2f}, under the replay pairs")
        trackers = ["tracker_0", "tracker_1"]
        check("tracker macros",
              all(boxes[role][2] <= corridor_left and boxes[role][1] >= core_bottom + 0.4 * core_height
                  and orients[role] in (R0, "FS") for role in trackers),
              "west of the corridor in the north half, pins facing west: "
              + ", ".join(f"{role} {orients[role]} at {boxes[role][0]:.2f},{boxes[role][1]:.2f}" for role in trackers))

    # PINS
    for name, (layer, location, use) in sorted(placed.pins.items()):
        if use in ("POWER", "GROUND"):
            check(f"supply pin {name}", layer in ("M8", "M9"), f"on {layer}")
    seen = set()
    for patterns, edge, start, end in PIN_GROUPS:
        names = [name for name in placed.pins if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        wrong = []
        for name in names:
            seen.add(name)
            layer, location, use = placed.pins[name]
            if location is None:
                wrong.append(f"{name} unplaced")
                continue
            x, y = location
            sides = {"west": x <= placed.die[0] + 0.5, "east": x >= placed.die[2] - 0.5,
                     "south": y <= placed.die[1] + 0.5, "north": y >= placed.die[3] - 0.5}
            along = y if edge in ("west", "east") else x
            length = die_height if edge in ("west", "east") else die_width
            if start == "corridor":
                inside = corridor_left <= along <= corridor_right
            else:
                inside = start * length <= along <= end * length
            if not sides[edge] or not inside or layer not in EDGE_LAYERS[edge]:
                wrong.append(f"{name} on {layer} at {x:.2f},{y:.2f}")
        check(f"pins {' '.join(patterns)}", names and not wrong,
              f"{len(names)} pins on the {edge} edge" + (f", misplaced: {wrong[:3]}" if wrong else ""))
    stray = [name for name, (_, _, use) in placed.pins.items() if name not in seen and use == "SIGNAL"]
    check("pins grouped", not stray, f"ports outside every group: {stray[:5]}")

    # ROUTING LAYERS
    signal_pins_high = [name for name, (layer, _, use) in placed.pins.items() if use == "SIGNAL" and layer not in SIGNAL_LAYERS]
    with open(os.path.join(ROOT, "flow", "place.tcl")) as script:
        setting = re.search(r"set_routing_layers -signal (M\d)-(M\d)", script.read())
    check("routing layers", setting is not None and setting.group(2) in SIGNAL_LAYERS and not signal_pins_high,
          f"signals {setting.group(1)}-{setting.group(2) if setting else '?'}" if setting else "no set_routing_layers in flow/place.tcl")

    # SCAN CHAINS
    def clock_port(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None or net not in drivers:
                return None
            source, pin = drivers[net]
            if source == "PIN":
                return pin
            master = placed.components[source][0]
            if master.startswith("ICG"):
                net = net_of.get((source, "CLK"))
            elif passes(master):
                net = net_of.get((source, "A"))
            else:
                return None
        return None

    scan_flops = {name for name, (master, _) in placed.components.items() if master.startswith("SDF")}
    plain_flops = [name for name, (master, _) in placed.components.items() if master.startswith("DFF")]
    check("scan swap", not plain_flops and scan_flops, f"{len(scan_flops)} scan flops, {len(plain_flops)} flops without scan")
    chains = {}
    chained = set()
    broken = []
    for index in range(32):
        port = f"scan_in[{index}]"
        net = port_net.get(port)
        members = []
        while net is not None:
            found = follow(net, lambda instance, pin: pin == "SI")
            ends = [pin for instance, pin in found if instance == "PIN" and pin.startswith("scan_out")]
            flops = [instance for instance, pin in found if instance != "PIN"]
            if ends == [f"scan_out[{index}]"] and not flops:
                break
            if len(flops) != 1 or flops[0] in chained or ends:
                broken.append(f"chain {index} after {len(members)} flops")
                members = None
                break
            members.append(flops[0])
            chained.add(flops[0])
            net = net_of.get((flops[0], "QN"))
        if net is None and members is not None:
            broken.append(f"chain {index} has no end")
            members = None
        if members:
            domains = {clock_port(flop) for flop in members}
            chains[index] = (domains, len(members))
    counts = {clock: 0 for clock in CHAINS}
    mixed = []
    for index, (domains, length) in chains.items():
        if len(domains) != 1 or next(iter(domains)) not in CHAINS:
            mixed.append(f"chain {index} on {sorted(str(domain) for domain in domains)}")
            continue
        counts[next(iter(domains))] += 1
    check("scan chains", not broken and not mixed and counts == CHAINS and chained == scan_flops,
          f"{len(chains)} chains, per clock {counts}, {len(chained)} of {len(scan_flops)} scan flops chained"
          + (f", broken: {broken[:3]}" if broken else "") + (f", mixed: {mixed[:3]}" if mixed else ""))
    lengths = [length for _, length in chains.values()]
    if lengths:
        print(f"INFO chain lengths {min(lengths)} to {max(lengths)}")

    print(f"{'FLOORPLAN CHECK FAILED' if failures else 'FLOORPLAN CHECK PASSED'} ({len(failures)} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, AttributeError, KeyError, ValueError, StopIteration) as error:
        print(f"FAIL floorplan check could not run: {error!r}")
        sys.exit(1)
