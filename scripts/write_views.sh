#!/usr/bin/env bash
# Hand-off views of spw_port and spw_router, written and checked in build/views
# Usage: scripts/write_views.sh [--check]   (--check only checks the views already there)
set -u -o pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
port_build="${PORT_BUILD:-$root/build/spw_port}"
chip_build="${CHIP_BUILD:-$root/build/spw_router}"
views="${VIEWS_DIR:-$root/build/views}"
work="${VIEWS_WORK:-$views.work}"
threads="${VIEWS_THREADS:-4}"
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
python="${PYTHON_EXE:-python3}"
platform="$flow_home/platforms/ihp-sg13g2"
sram_libs="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib"

mode=write
if [ "${1:-}" = "--check" ]; then
  mode=check
elif [ $# -gt 0 ]; then
  echo "usage: write_views.sh [--check]" >&2
  exit 2
fi
case "$views" in
  "" | / | "$root" | "$root/build")
    echo "views: refusing to empty $views" >&2
    exit 2
    ;;
esac

declare -A build=([spw_port]="$port_build" [spw_router]="$chip_build")
declare -A libs=(
  [spw_port]="$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_libs/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
  [spw_router]="$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
    $sram_libs/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib $sram_libs/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib
    $views/spw_port_typ.lib"
)

# Each step prints its own findings. A failed step is recorded and the
# run goes on, so that one run lists every fault.
failed=""
run() {
  local name="$1"
  shift
  if "$@"; then
    echo "views: $name passed"
  else
    echo "views: $name FAILED"
    failed="$failed $name"
  fi
}

session() {
  local log="$1"
  shift
  "$@" > "$log" 2>&1 || {
    echo "views: session ended with an error, see $log"
    grep -m 3 -i "error" "$log"
    return 1
  }
}

if [ "$mode" = write ]; then
  rm -rf "$views"
fi
rm -rf "$work"
mkdir -p "$views/constraints" "$work"

# Netlist export
# The flow's 6_final.v leaves out the antenna diodes, which the extraction
# names in its RC networks, and a load behind a diode is then cut off from
# its driver. The hand-off netlist is written from the same database with
# the flow's rule for physical cells, except that the diodes stay.
cat > "$work/export.tcl" <<'EOF'
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)

set removed {}
set physical_types {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_WELLTAP ENDCAP*}
foreach master [lsort -unique [lmap instance [[ord::get_db_block] getInsts] {$instance getMaster}]] {
  set type [$master getType]
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  set modelled [llength [get_lib_cells -quiet */[$master getName]]]
  if {[lsearch -glob $physical_types $type] >= 0 || (!$modelled && !$signals)} {
    lappend removed [$master getName]
  }
}
puts "views: left out [lsort $removed]"
write_verilog -remove_cells $removed $::env(VIEWS_NETLIST)
EOF

# Extraction of one corner
cat > "$work/extract.tcl" <<'EOF'
read_db $::env(VIEWS_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
if {$::env(VIEWS_RES_FACTOR) != 1 || $::env(VIEWS_CAP_FACTOR) != 1} {
  adjust_rc -res_factor $::env(VIEWS_RES_FACTOR) -cc_factor $::env(VIEWS_CAP_FACTOR) -gndc_factor $::env(VIEWS_CAP_FACTOR)
}
write_spef $::env(VIEWS_SPEF)
EOF

# Nets without wire
cat > "$work/wires.tcl" <<'EOF'
read_db $::env(VIEWS_DB)
set out [open $::env(VIEWS_WIRES) w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
    puts $out "[$net getName] [llength [$net getBTerms]] [llength [$net getITerms]]"
  }
}
close $out
EOF

# Netlist session
# Links the hand-off netlist, lists its nets with their loads, and reads a
# SPEF or an SDC into it.
cat > "$work/netlist.tcl" <<'EOF'
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)

if {$::env(VIEWS_NETS) ne ""} {
  set out [open $::env(VIEWS_NETS) w]
  foreach net [get_nets *] {
    set loads 0
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] in {input bidirect}} {
        incr loads
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] in {output bidirect tristate}} {
        incr loads
      }
    }
    puts $out "net [get_full_name $net] $loads"
  }
  foreach instance [get_cells *] {
    puts $out "instance [get_full_name $instance]"
  }
  foreach port [get_ports *] {
    puts $out "port [get_full_name $port]"
  }
  close $out
}

if {$::env(VIEWS_SPEF) ne ""} {
  puts "views: read begin"
  read_spef $::env(VIEWS_SPEF)
  puts "views: read end"
  report_parasitic_annotation
}
if {$::env(VIEWS_SDC) ne ""} {
  puts "views: read begin"
  read_sdc $::env(VIEWS_SDC)
  puts "views: read end"
  puts "views: clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
}
puts "views: session end"
EOF

cat > "$work/check_views.py" <<'EOF'
import hashlib
import os
import re
import sys
import tomllib


class Fault(Exception):
    pass


def report(subject, problems):
    for problem in problems[:12]:
        print(f"views: {subject}: {problem}")
    if len(problems) > 12:
        print(f"views: {subject}: and {len(problems) - 12} more")
    return not problems


def plain(name):
    return name.replace("\\", "").strip()


def sample(names, count=5):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


# Verilog
def read_verilog(path, top):
    text = open(path).read()
    match = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise Fault(f"{path} has no module {top}")
    body = match.group(1).split(");", 1)[1]
    ports, wires, assigns, instances = {}, set(), set(), {}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)", statement)
        if declaration:
            kind, high, low, names = declaration.groups()
            for name in re.split(r"\s*,\s*", names):
                if kind == "wire":
                    wires.add((plain(name), high, low))
                else:
                    ports[plain(name)] = (kind, None if high is None else int(high), None if low is None else int(low))
        elif statement.startswith("assign "):
            assigns.add(statement)
        else:
            instance = re.match(r"(\S+)\s+(\S+)\s*\((.*)\)$", statement)
            if not instance:
                raise Fault(f"{path}: cannot read '{statement[:80]}'")
            cell, name, pins = instance.groups()
            instances[plain(name)] = (cell, pins.replace(" ", ""))
    return ports, wires, assigns, instances


def port_bits(ports):
    bits = {}
    for name, (direction, high, low) in ports.items():
        if high is None:
            bits[name] = direction
        else:
            for bit in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{bit}]"] = direction
    return bits


def lef_macros(path, kind):
    found, macro = set(), None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["CLASS"] and macro and " ".join(words[1:]).rstrip(" ;") == kind:
            found.add(macro)
    return found


def check_netlist(view, flow_netlist, top, stdcell_lef):
    ports, wires, assigns, instances = read_verilog(view, top)
    flow_ports, flow_wires, flow_assigns, flow_instances = read_verilog(flow_netlist, top)
    diodes = lef_macros(stdcell_lef, "CORE ANTENNACELL")
    problems = []
    if ports != flow_ports:
        problems.append(f"ports differ from {flow_netlist}: {sample(set(ports.items()) ^ set(flow_ports.items()))}")
    if wires != flow_wires:
        problems.append(f"wires differ from {flow_netlist}: {sample(str(wire) for wire in wires ^ flow_wires)}")
    if assigns != flow_assigns:
        problems.append(f"assignments differ from {flow_netlist}")
    missing = set(flow_instances) - set(instances)
    if missing:
        problems.append(f"{len(missing)} instances of {flow_netlist} are missing: {sample(missing)}")
    changed = [name for name in set(flow_instances) & set(instances) if flow_instances[name] != instances[name]]
    if changed:
        problems.append(f"{len(changed)} instances differ in cell or connections: {sample(changed)}")
    extra = set(instances) - set(flow_instances)
    others = [name for name in extra if instances[name][0] not in diodes]
    if others:
        problems.append(f"{len(others)} added instances are not antenna diodes: {sample(others)}")
    if report(os.path.basename(view), problems):
        print(f"views: {os.path.basename(view)}: {len(ports)} ports, {len(instances)} instances, "
              f"those of 6_final.v and {len(extra)} antenna diodes")
        return True
    return False


# Layer names of the kit, such as Metal3.pin
def read_layers(lyp):
    text = open(lyp).read()
    layers = {}
    for name, source in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+/\d+)", text):
        number, datatype = source.split("/")
        layers[name] = (int(number), int(datatype))
    return layers


def read_lef(path):
    lef = {"macros": [], "size": None, "origin": None, "pins": {}, "obs": {}}
    pin = section = layer = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            lef["macros"].append(words[1])
        elif key == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif key == "ORIGIN":
            lef["origin"] = (float(words[1]), float(words[2]))
        elif key == "PIN":
            pin, section = words[1], "pin"
            lef["pins"][pin] = {"direction": None, "use": "SIGNAL", "rects": []}
        elif key == "DIRECTION" and section == "pin":
            lef["pins"][pin]["direction"] = words[1]
        elif key == "USE" and section == "pin":
            lef["pins"][pin]["use"] = words[1]
        elif key == "OBS":
            section = "obs"
        elif key == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif key == "RECT" and section in ("pin", "obs"):
            values = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)][-4:]
            if section == "pin":
                lef["pins"][pin]["rects"].append((layer, values))
            else:
                lef["obs"].setdefault(layer, []).append(values)
        elif key in ("POLYGON", "VIA") and section in ("pin", "obs"):
            raise Fault(f"{path}:{number}: {key} shapes are not read by this check")
        elif key == "END" and len(words) > 1 and (words[1] == pin or words[1] in lef["macros"]):
            pin = section = None
    return lef


def check_lef(lef_path, gds_path, lyp, netlist, top):
    import klayout.db as db
    lef = read_lef(lef_path)
    layers = read_layers(lyp)
    problems = []
    if lef["macros"] != [top]:
        raise Fault(f"the LEF holds the macros {lef['macros']}, not {top} alone")
    if lef["origin"] not in (None, (0.0, 0.0)):
        problems.append(f"origin {lef['origin']} is not 0 0")
    layout = db.Layout()
    layout.read(gds_path)
    if [cell.name for cell in layout.top_cells()] != [top]:
        raise Fault(f"{gds_path} has the top cells {[cell.name for cell in layout.top_cells()]}")
    cell = layout.cell(top)
    dbu = layout.dbu

    def box(rect):
        return db.Box(*[round(value / dbu) for value in rect])

    def shapes(name):
        index = layout.find_layer(*layers[name]) if name in layers else None
        return cell.shapes(index) if index is not None else None

    # Die
    boundary = shapes("prBoundary.boundary")
    boxes = [shape.box for shape in boundary.each()] if boundary else []
    if len(boxes) != 1:
        raise Fault(f"the GDS has {len(boxes)} prBoundary boxes in {top}, not one")
    die = boxes[0]
    if lef["size"] is None or box([0, 0, *lef["size"]]) != die:
        problems.append(f"size {lef['size']} differs from the GDS die {die.to_dtype(dbu)}")

    # Pins
    labels = {}
    for name in layers:
        if name.endswith(".text") and shapes(name) is not None:
            for text in shapes(name).each(db.Shapes.STexts):
                displacement = text.text.trans.disp
                labels.setdefault(name[:-5], []).append((text.text_string, db.Point(displacement.x, displacement.y)))
    for pin, data in lef["pins"].items():
        if not data["rects"]:
            problems.append(f"pin {pin} has no shape")
            continue
        labelled = False
        for layer, rect in data["rects"]:
            pin_shapes = shapes(f"{layer}.pin")
            if pin_shapes is None:
                problems.append(f"pin {pin} on {layer}, which has no pin shapes in the GDS")
                continue
            shape = box(rect)
            if not (die.contains(shape.p1) and die.contains(shape.p2)):
                problems.append(f"pin {pin} at {rect} lies outside the die")
            if not (db.Region(shape) - db.Region(pin_shapes)).is_empty():
                problems.append(f"pin {pin} at {rect} on {layer} is not covered by a pin shape in the GDS")
            labelled |= any(text == pin and shape.contains(point) for text, point in labels.get(layer, []))
        if not labelled:
            problems.append(f"pin {pin} has no label of its name on its shapes in the GDS")
    unknown = {text for found in labels.values() for text, point in found} - set(lef["pins"])
    if unknown:
        problems.append(f"GDS labels without a LEF pin: {sample(unknown)}")

    # Pins against the netlist
    bits = port_bits(read_verilog(netlist, top)[0])
    signals = {pin: data["direction"] for pin, data in lef["pins"].items() if data["use"] not in ("POWER", "GROUND")}
    if set(signals) != set(bits):
        problems.append(f"pins not in the netlist: {sample(set(signals) - set(bits))}; "
                        f"ports without a pin: {sample(set(bits) - set(signals))}")
    wrong = [pin for pin in set(signals) & set(bits) if (signals[pin] or "").lower() != bits[pin]]
    if wrong:
        problems.append(f"directions differ from the netlist: {sample(wrong)}")
    for use in ("POWER", "GROUND"):
        if not any(data["use"] == use for data in lef["pins"].values()):
            problems.append(f"no {use.lower()} pin")

    # Obstructions
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4"):
        if not lef["obs"].get(layer):
            problems.append(f"no obstruction on {layer}")
        cover = db.Region()
        for rect in lef["obs"].get(layer, []):
            cover.insert(box(rect))
        for data in lef["pins"].values():
            for name, rect in data["rects"]:
                if name == layer:
                    cover.insert(box(rect))
        drawn = db.Region()
        for purpose in ("drawing", "pin"):
            index = layout.find_layer(*layers[f"{layer}.{purpose}"])
            if index is not None:
                drawn.insert(cell.begin_shapes_rec(index))
        outside = drawn - cover
        if not outside.is_empty():
            problems.append(f"{outside.count()} pieces of {layer} lie outside its obstructions and pins, "
                            f"within {outside.bbox().to_dtype(dbu)}")
    if report(os.path.basename(lef_path), problems):
        print(f"views: {os.path.basename(lef_path)}: {len(lef['pins'])} pins and the die match the GDS, "
              f"{len(signals)} signal pins match the netlist, Metal1 to Metal4 covered")
        return True
    return False


# Liberty
def read_liberty(path):
    root = {"type": "file", "name": "", "attrs": {}, "groups": []}
    stack = [root]
    for number, line in enumerate(open(path), 1):
        text = re.sub(r"/\*.*?\*/", "", line).strip()
        group = re.match(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{$', text)
        if group:
            child = {"type": group.group(1), "name": group.group(2), "attrs": {}, "groups": []}
            stack[-1]["groups"].append(child)
            stack.append(child)
            continue
        if text.startswith("}"):
            stack.pop()
            if not stack:
                raise Fault(f"{path}:{number}: unbalanced braces")
            continue
        if "{" in text:
            raise Fault(f"{path}:{number}: cannot read '{text}'")
        attribute = re.match(r'(\w+)\s*:\s*"?([^";]*?)"?\s*;', text)
        if attribute:
            stack[-1]["attrs"][attribute.group(1)] = attribute.group(2)
    if len(stack) != 1:
        raise Fault(f"{path}: {len(stack) - 1} groups are not closed")
    return root


def groups(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


CORNERS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}


def check_liberty(path, corner, netlist, lef_path, abstract_log, routed_spef, top):
    libraries = groups(read_liberty(path), "library")
    if len(libraries) != 1:
        raise Fault(f"{len(libraries)} library groups")
    library = libraries[0]
    problems = []
    if library["name"] != f"{top}_{corner}":
        problems.append(f"library {library['name']} is not {top}_{corner}")
    voltage, temperature = CORNERS[corner]
    found = (float(library["attrs"].get("nom_voltage", "nan")), float(library["attrs"].get("nom_temperature", "nan")))
    if abs(found[0] - voltage) > 1e-6 or abs(found[1] - temperature) > 1e-6:
        problems.append(f"nominal {found[0]} V and {found[1]} C, not the {corner} corner's {voltage} V and {temperature} C")
    cells = groups(library, "cell")
    if [cell["name"] for cell in cells] != [top]:
        raise Fault(f"cells {[cell['name'] for cell in cells]}, not {top} alone")
    types = {group["name"]: group["attrs"] for group in groups(library, "type")}
    pins = {}
    supplies = {pin for pin, data in read_lef(lef_path)["pins"].items() if data["use"] in ("POWER", "GROUND")}
    for pin in groups(cells[0], "pin"):
        if pin["name"] in supplies:
            # The timing model writes the supplies as plain inputs. They must carry no load and no arc.
            if float(pin["attrs"].get("capacitance", "0")) or pin["groups"]:
                problems.append(f"supply pin {pin['name']} has a load or an arc")
            supplies.discard(pin["name"])
            continue
        pins[pin["name"]] = (pin["attrs"].get("direction"), None, None)
    for bus in groups(cells[0], "bus"):
        bus_type = types.get(bus["attrs"].get("bus_type"))
        if bus_type is None:
            problems.append(f"bus {bus['name']} has no type")
            continue
        high, low = int(bus_type["bit_from"]), int(bus_type["bit_to"])
        pins[bus["name"]] = (bus["attrs"].get("direction"), high, low)
        bits = {pin["name"] for pin in groups(bus, "pin")}
        expected = {f"{bus['name']}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)}
        if bits != expected:
            problems.append(f"bus {bus['name']} has the bits {sample(bits)}, not {high} to {low}")
    log = open(abstract_log).read()
    if f"abstract: {corner} corner from 6_final.odb" not in log or "abstract: parasitics from 6_final.spef" not in log:
        problems.append(f"{abstract_log} does not show the routed database and its extraction")
    if os.path.getmtime(abstract_log) < os.path.getmtime(routed_spef):
        problems.append(f"written before {routed_spef}")
    ports = read_verilog(netlist, top)[0]
    if set(pins) != set(ports):
        problems.append(f"pins not in the netlist: {sample(set(pins) - set(ports))}; "
                        f"ports without a pin: {sample(set(ports) - set(pins))}")
    for name in sorted(set(pins) & set(ports)):
        if pins[name] != ports[name]:
            problems.append(f"{name} is {pins[name]} in the Liberty and {ports[name]} in the netlist")
    if report(os.path.basename(path), problems):
        buses = sum(1 for value in pins.values() if value[1] is not None)
        print(f"views: {os.path.basename(path)}: {len(pins) - buses} pins and {buses} buses match the netlist's ports, "
              f"supplies without arcs, {voltage} V and {temperature} C, from the routed extraction")
        return True
    return False


# SPEF
def read_spef(path):
    spef = {"design": None, "nets": set(), "instances": set(), "ports": set(), "cap": 0.0, "res": 0.0}
    names = {}
    scale = {"C": 1.0, "R": 1.0}
    section = None

    def name_of(token):
        return plain(names.get(token, token))

    with open(path) as lines:
        for line in lines:
            if line.startswith("*"):
                words = line.split()
                key = words[0]
                if key == "*DESIGN":
                    spef["design"] = line.split('"')[1]
                elif key in ("*C_UNIT", "*R_UNIT"):
                    factor = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
                    scale[key[1]] = float(words[1]) * factor
                elif key in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = key
                elif key == "*D_NET":
                    spef["nets"].add(name_of(words[1]))
                    spef["cap"] += float(words[2]) * scale["C"]
                    section = "net"
                elif key in ("*CONN", "*CAP", "*RES"):
                    section = key
                elif key == "*END":
                    section = None
                elif section == "*NAME_MAP":
                    names[key] = line.split(None, 1)[1].strip()
                elif section == "*CONN" and key == "*I":
                    spef["instances"].add(name_of(words[1].rsplit(":", 1)[0]))
                elif section == "*CONN" and key == "*P":
                    spef["ports"].add(name_of(words[1]))
            elif section == "*RES":
                words = line.split()
                if len(words) >= 4:
                    spef["res"] += float(words[3]) * scale["R"]
    return spef


def session_lines(log):
    text = open(log).read()
    if "views: session end" not in text:
        raise Fault(f"the netlist session did not end, see {log}")
    read = text.split("views: read begin", 1)[1].split("views: read end", 1)[0]
    return text, [line for line in read.splitlines() if re.match(r"(Warning|Error|\[WARNING|\[ERROR)", line)]


def check_spef(level, views, work, factors):
    results = {}
    good = True
    for corner in ("typ", "slow", "fast"):
        path = f"{views}/{level}_{corner}.spef"
        subject = os.path.basename(path)
        problems = []
        try:
            spef = read_spef(path)
            nets, loaded, instances, ports = set(), set(), set(), set()
            for line in open(f"{work}/{level}_{corner}.nets"):
                words = line.split()
                if words[0] == "net":
                    name = plain(" ".join(words[1:-1]))
                    nets.add(name)
                    if int(words[-1]):
                        loaded.add(name)
                elif words[0] == "instance":
                    instances.add(plain(" ".join(words[1:])))
                elif words[0] == "port":
                    ports.add(plain(" ".join(words[1:])))
            if spef["design"] != level:
                problems.append(f"design {spef['design']}, not {level}")
            # A port net drawn as the pad's pin alone has no wire to extract.
            padded = set()
            for line in open(f"{work}/{level}.wires"):
                name, ports_on_net, pins = line.rsplit(None, 2)
                if int(ports_on_net):
                    padded.add(plain(name))
            missing = loaded - spef["nets"] - (padded & ports)
            if missing:
                problems.append(f"{len(missing)} nets with a load have no *D_NET: {sample(missing)}")
            missing = (loaded - spef["nets"]) & padded & ports
            for kind, named, known in (("nets", spef["nets"], nets), ("instances", spef["instances"], instances),
                                       ("ports", spef["ports"], ports)):
                unknown = named - known
                if unknown:
                    problems.append(f"{len(unknown)} {kind} not in the netlist: {sample(unknown)}")
            text, messages = session_lines(f"{work}/{level}_{corner}.sta.log")
            if messages:
                problems.append(f"{len(messages)} messages reading it into the netlist, first: {messages[0]}")
            partial = re.search(r"Found (\d+) partially unannotated drivers", text)
            if not partial:
                problems.append("no annotation report from the netlist session")
            elif int(partial.group(1)):
                problems.append(f"{partial.group(1)} drivers reach some of their loads outside the RC network")
            results[corner] = spef
            if corner != "typ" and "typ" not in results:
                problems.append("no typical SPEF to compare with")
            elif corner != "typ":
                for quantity, index in (("resistance", 0), ("capacitance", 1)):
                    ratio = spef[quantity[:3]] / results["typ"][quantity[:3]]
                    if abs(ratio - factors[corner][index]) > 0.005:
                        problems.append(f"{quantity} is {ratio:.3f} of typical, not {factors[corner][index]}")
        except (Fault, OSError, ValueError, IndexError, KeyError, ZeroDivisionError) as error:
            problems.append(f"cannot be checked: {error}")
        if report(subject, problems):
            print(f"views: {subject}: {len(spef['nets'])} *D_NET for {len(loaded)} loaded nets of {len(nets)}"
                  f"{f', {len(missing)} of them ports without wire' if missing else ''}, "
                  f"{spef['cap']:.1f} pF, {spef['res'] / 1e3:.0f} kohm")
        else:
            good = False
    return good


# SDC
def check_sdc(toml_path, level, mode, copy, source, log):
    problems = []
    with open(toml_path, "rb") as file:
        config = tomllib.load(file)
    # The modes may stand in an included file.
    included = config.get("include", [])
    entries = list(config.get("mode", []))
    for path in [included] if isinstance(included, str) else included:
        with open(os.path.join(os.path.dirname(os.path.dirname(toml_path)), path), "rb") as file:
            entries += tomllib.load(file).get("mode", [])
    expected = f"constraints/{level}_{mode}.sdc"
    modes = {entry.get("name"): entry.get("sdc") for entry in entries}
    if sorted(modes) != ["func", "shift"]:
        problems.append(f"{toml_path} has the modes {sorted(modes)}")
    if modes.get(mode) != [expected]:
        problems.append(f"{toml_path} reads {modes.get(mode)} in mode {mode}, not [{expected}]")
    if open(copy, "rb").read() != open(source, "rb").read():
        problems.append(f"differs from {source}")
    text, messages = session_lines(log)
    if messages:
        problems.append(f"{len(messages)} messages reading it into the netlist, first: {messages[0]}")
    clocks = re.search(r"^views: clocks (.*)$", text, re.M)
    if not clocks or not clocks.group(1).strip():
        problems.append("defines no clock")
    if report(f"constraints/{os.path.basename(copy)}", problems):
        print(f"views: constraints/{os.path.basename(copy)}: the {mode} mode of {os.path.basename(toml_path)}, "
              f"reads into the netlist without messages, clocks {clocks.group(1)}")
        return True
    return False


# Chip GDS
def check_gds(gds_path, def_path, partition_gds, lyp, top, partition):
    import klayout.db as db
    layers = read_layers(lyp)
    problems = []
    layout = db.Layout()
    layout.read(gds_path)
    if [cell.name for cell in layout.top_cells()] != [top]:
        raise Fault(f"top cells {[cell.name for cell in layout.top_cells()]}, not {top} alone")
    cell = layout.cell(top)
    dbu = layout.dbu

    def index(name):
        found = layout.find_layer(*layers[name])
        if found is None:
            raise Fault(f"no {name} layer in the GDS")
        return found

    # Die against the DEF
    def_text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    corners = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", def_text).groups()
    die = db.DBox(*[float(value) / units for value in corners]).to_itype(dbu)
    boundary = [shape.box for shape in cell.shapes(index("prBoundary.boundary")).each()]
    if boundary != [die]:
        problems.append(f"die {[box.to_dtype(dbu) for box in boundary]} differs from the DEF's {die.to_dtype(dbu)}")

    # Seal ring
    edge_seal = layout.find_layer(*layers["EdgeSeal.drawing"])
    seal = db.Region(cell.shapes(edge_seal)) if edge_seal is not None else db.Region()
    if seal.is_empty():
        problems.append("no seal ring (EdgeSeal) in the top cell")
    else:
        ring = seal.bbox()
        margins = {ring.left - die.left, ring.bottom - die.bottom, die.right - ring.right, die.top - ring.top}
        if len(margins) != 1 or min(margins) <= 0:
            problems.append(f"seal ring {ring.to_dtype(dbu)} is not centred inside the die")

    # Fill
    for name in ("Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"):
        found = layout.find_layer(*layers[f"{name}.filler"])
        if found is None or db.Region(cell.begin_shapes_rec(found)).is_empty():
            problems.append(f"no {name} fill")

    # Partitions
    block = layout.cell(partition)
    placed = [instance for instance in cell.each_inst() if block and instance.cell_index == block.cell_index()]
    listed = len(re.findall(r"^\s*-\s+\S+\s+" + re.escape(partition) + r"\b", def_text, re.M))
    if not placed or len(placed) != listed:
        problems.append(f"{len(placed)} instances of {partition} in the GDS, {listed} in the DEF")
    if block:
        own = db.Layout()
        own.read(partition_gds)
        reference = own.cell(partition)
        if reference is None:
            raise Fault(f"{partition_gds} has no cell {partition}")

        def content(layout_of, one):
            counts = {}
            for layer in layout_of.layer_indexes():
                size = one.shapes(layer).size()
                if size:
                    info = layout_of.get_info(layer)
                    counts[(info.layer, info.datatype)] = size
            return one.dbbox(), counts, one.child_instances()

        if content(layout, block) != content(own, reference):
            problems.append(f"{partition} differs from {partition_gds} in extent, shapes or instances")
    if report(os.path.basename(gds_path), problems):
        print(f"views: {os.path.basename(gds_path)}: die {die.to_dtype(dbu)} as in the DEF, seal ring, fill on "
              f"Activ, GatPoly and seven metals, {len(placed)} {partition} equal to the partition's GDS")
        return True
    return False


# Manifest
def check_manifest(views):
    problems = []
    listed = {}
    for line in open(f"{views}/MANIFEST"):
        digest, size, name = line.rstrip("\n").split("  ", 2)
        if name in listed:
            problems.append(f"{name} is listed twice")
        listed[name] = (digest, int(size))
    present = set()
    for folder, subfolders, files in os.walk(views):
        for file in files:
            present.add(os.path.relpath(os.path.join(folder, file), views))
    present.discard("MANIFEST")
    if set(listed) != present:
        problems.append(f"not listed: {sample(present - set(listed))}; listed but absent: {sample(set(listed) - present)}")
    for name in sorted(set(listed) & present):
        path = os.path.join(views, name)
        digest = hashlib.sha256()
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
        if (digest.hexdigest(), os.path.getsize(path)) != listed[name]:
            problems.append(f"{name} differs from its line")
    if report("MANIFEST", problems):
        print(f"views: MANIFEST: {len(listed)} files, sizes and sha256 match")
        return True
    return False


def main(command, *args):
    try:
        if command == "netlist":
            return check_netlist(*args)
        if command == "lef":
            return check_lef(*args)
        if command == "liberty":
            return check_liberty(*args)
        if command == "spef":
            level, views, work, slow, fast = args
            factors = {"slow": [float(value) for value in slow.split(",")],
                       "fast": [float(value) for value in fast.split(",")]}
            return check_spef(level, views, work, factors)
        if command == "sdc":
            return check_sdc(*args)
        if command == "gds":
            return check_gds(*args)
        if command == "manifest":
            return check_manifest(*args)
    except Exception as error:
        print(f"views: {command} check of {args[0]} cannot run: {type(error).__name__}: {error}")
        return False
    raise SystemExit(f"unknown check {command}")


if __name__ == "__main__":
    sys.exit(0 if main(*sys.argv[1:]) else 1)
EOF

checker="$work/check_views.py"
lyp="$platform/sg13g2.lyp"

# Netlist of the partition, which the abstract is checked against
level=spw_port
if [ "$mode" = write ]; then
  run "write $level.v" session "$work/${level}_export.log" \
    env VIEWS_LIBS="${libs[$level]}" VIEWS_DB="${build[$level]}/results/6_final.odb" VIEWS_NETLIST="$views/$level.v" \
    openroad -no_init -no_splash -exit -threads "$threads" "$work/export.tcl"
fi
run "check $level.v" "$python" "$checker" netlist "$views/$level.v" "${build[$level]}/results/6_final.v" "$level" \
  "$platform/lef/sg13g2_stdcell.lef"

# Partition abstract
# The flow writes the LEF and each corner's Liberty, one session a corner.
if [ "$mode" = write ]; then
  run "write spw_port.lef" cp "$port_build/views/spw_port.lef" "$views/"
fi
run "check spw_port.lef" "$python" "$checker" lef "$views/spw_port.lef" "$port_build/results/6_final.gds" "$lyp" \
  "$views/spw_port.v" spw_port
for corner in slow typ fast; do
  if [ "$mode" = write ]; then
    run "write spw_port_$corner.lib" cp "$port_build/views/spw_port_$corner.lib" "$views/"
  fi
  run "check spw_port_$corner.lib" "$python" "$checker" liberty "$views/spw_port_$corner.lib" "$corner" "$views/spw_port.v" \
    "$views/spw_port.lef" "$port_build/views/$corner.log" "$port_build/results/6_final.spef" spw_port
done

# Netlist of the chip
level=spw_router
if [ "$mode" = write ]; then
  run "write $level.v" session "$work/${level}_export.log" \
    env VIEWS_LIBS="${libs[$level]}" VIEWS_DB="${build[$level]}/results/6_final.odb" VIEWS_NETLIST="$views/$level.v" \
    openroad -no_init -no_splash -exit -threads "$threads" "$work/export.tcl"
fi
run "check $level.v" "$python" "$checker" netlist "$views/$level.v" "${build[$level]}/results/6_final.v" "$level" \
  "$platform/lef/sg13g2_stdcell.lef"

# Parasitics
# The platform's rules hold one typical model. The kit's own OpenRCX rule
# sets for maximum and minimum scale wire resistance of Metal2 to Metal5 by
# exactly 1.17 and 0.83 against its nominal set, and capacitance by 1.01 to
# 1.21 and 0.81 to 0.98. The slow corner takes 1.17 and 1.21 on the typical
# extraction, and the fast one 0.83 and 0.81.
declare -A factors=([slow]="1.17,1.21" [typ]="1,1" [fast]="0.83,0.81")
for level in spw_port spw_router; do
  env VIEWS_DB="${build[$level]}/results/6_final.odb" VIEWS_WIRES="$work/$level.wires" \
    openroad -no_init -no_splash -exit -threads "$threads" "$work/wires.tcl" > "$work/${level}_wires.log" 2>&1
  for corner in slow typ fast; do
    spef="$views/${level}_$corner.spef"
    if [ "$mode" = write ]; then
      run "write ${level}_$corner.spef" session "$work/${level}_$corner.extract.log" \
        env VIEWS_DB="${build[$level]}/results/6_final.odb" VIEWS_RULES="$platform/rcx_patterns.rules" \
        VIEWS_RES_FACTOR="${factors[$corner]%,*}" VIEWS_CAP_FACTOR="${factors[$corner]#*,}" VIEWS_SPEF="$spef" \
        openroad -no_init -no_splash -exit -threads "$threads" "$work/extract.tcl"
    fi
    env VIEWS_LIBS="${libs[$level]}" VIEWS_NETLIST="$views/$level.v" VIEWS_TOP="$level" \
      VIEWS_NETS="$work/${level}_$corner.nets" VIEWS_SPEF="$spef" VIEWS_SDC="" \
      sta -no_init -no_splash -exit -threads "$threads" "$work/netlist.tcl" > "$work/${level}_$corner.sta.log" 2>&1
  done
  run "check $level SPEF" "$python" "$checker" spef "$level" "$views" "$work" "${factors[slow]}" "${factors[fast]}"
done

# Constraints of both modes, as the sign-off reads them
for level in spw_port spw_router; do
  for sdc_mode in func shift; do
    sdc="constraints/${level}_$sdc_mode.sdc"
    if [ "$mode" = write ]; then
      run "write $sdc" cp "$root/$sdc" "$views/constraints/"
    fi
    env VIEWS_LIBS="${libs[$level]}" VIEWS_NETLIST="$views/$level.v" VIEWS_TOP="$level" \
      VIEWS_NETS="" VIEWS_SPEF="" VIEWS_SDC="$views/$sdc" \
      sta -no_init -no_splash -exit -threads "$threads" "$work/netlist.tcl" > "$work/${level}_$sdc_mode.sdc.log" 2>&1
    run "check $sdc" "$python" "$checker" sdc "$root/signoff/$level.toml" "$level" "$sdc_mode" "$views/$sdc" "$root/$sdc" \
      "$work/${level}_$sdc_mode.sdc.log"
  done
done

# Chip GDS with seal ring and fill
if [ "$mode" = write ]; then
  run "write spw_router.gds" cp "$chip_build/results/6_chip.gds" "$views/spw_router.gds"
fi
run "check spw_router.gds" "$python" "$checker" gds "$views/spw_router.gds" "$chip_build/results/6_final.def" \
  "$port_build/results/6_final.gds" "$lyp" spw_router spw_port

# Manifest
# It is written only when every view passed, so that a folder without it is
# known to be incomplete.
if [ "$mode" = write ] && [ -z "$failed" ]; then
  (
    cd "$views" || exit 1
    find . -type f ! -name MANIFEST -printf '%P\n' | LC_ALL=C sort | while read -r file; do
      printf '%s  %s  %s\n' "$(sha256sum < "$file" | cut -d ' ' -f 1)" "$(stat -c %s "$file")" "$file"
    done > MANIFEST
  )
fi
if [ -f "$views/MANIFEST" ]; then
  run "check MANIFEST" "$python" "$checker" manifest "$views"
elif [ "$mode" = check ] || [ -z "$failed" ]; then
  echo "views: no MANIFEST in $views"
  failed="$failed MANIFEST"
fi

if [ -n "$failed" ]; then
  echo "views: failed:$failed"
  [ "$mode" = write ] && echo "views: no MANIFEST written, $views is incomplete"
  exit 1
fi
echo "views: every view written and checked in $views"
