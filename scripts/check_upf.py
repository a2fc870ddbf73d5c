#!/usr/bin/env python3
# ============================================================================
# check_upf.py : UPF names against the top's final netlists
# ============================================================================

import argparse
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_clamps  # noqa: E402

# Options of each UPF command that the check reads: value, flag or repeated.
# Any other command or option stops the check, so that no line of the file
# passes unread.
VALUE, FLAG, REPEAT = "value", "flag", "repeat"
COMMANDS = {
    "upf_version":         {},
    "create_supply_port":  {"-direction": VALUE},
    "create_supply_net":   {},
    "connect_supply_net":  {"-ports": VALUE},
    "create_supply_set":   {"-function": REPEAT},
    "create_power_domain": {"-elements": VALUE, "-include_scope": FLAG, "-supply": REPEAT},
    "set_level_shifter":   {"-domain": VALUE, "-applies_to": VALUE, "-no_shift": FLAG},
    "set_isolation":       {"-domain": VALUE, "-elements": VALUE, "-exclude_elements": VALUE,
                            "-applies_to": VALUE, "-isolation_supply_set": VALUE, "-clamp_value": VALUE,
                            "-isolation_signal": VALUE, "-isolation_sense": VALUE, "-location": VALUE,
                            "-instance": VALUE},
    "add_port_state":      {"-state": REPEAT},
    "create_pst":          {"-supplies": VALUE},
    "add_pst_state":       {"-pst": VALUE, "-state": VALUE},
}


def fail(message):
    print(f"UPF CHECK FAIL {message}")
    sys.exit(1)


# ============================================================================
# UPF as Tcl
# ============================================================================

def splitlist(text):
    """The elements of a Tcl list, as Tcl's own split gives them."""
    items, i, n = [], 0, len(text)
    while True:
        while i < n and text[i].isspace():
            i += 1
        if i >= n:
            return items
        if text[i] == "{":
            depth, j = 1, i + 1
            while j < n and depth:
                if text[j] == "\\":
                    j += 2
                    continue
                depth += {"{": 1, "}": -1}.get(text[j], 0)
                j += 1
            if depth:
                fail(f"unmatched brace in the list {text!r}")
            items.append(text[i + 1:j - 1])
            i = j
            continue
        quoted = text[i] == '"'
        j, word = i + 1 if quoted else i, []
        while j < n and (text[j] != '"' if quoted else not text[j].isspace()):
            if text[j] == "\\" and j + 1 < n:
                word.append(text[j + 1])
                j += 2
                continue
            word.append(text[j])
            j += 1
        if quoted and j >= n:
            fail(f"unmatched quote in the list {text!r}")
        items.append("".join(word))
        i = j + 1 if quoted else j


# Each UPF command becomes a Tcl procedure that prints its words as JSON, so
# that the file's own loops and variables run in Tcl itself
RECORDER = """
package require json::write
json::write indented 0
foreach command {%s} {
  proc $command args [format {
    puts [json::write array [json::write string %%s] {*}[lmap word $args {json::write string $word}]]
  } $command]
}
if {[catch {source %s} message]} {
  puts stderr "UPF-ERROR $message"
  puts stderr $::errorInfo
  exit 1
}
"""


def read_upf(path):
    """Each UPF command as (name, first argument, options), in the order the file gives them."""
    script = RECORDER % (" ".join(COMMANDS), "{" + str(path) + "}")
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"tclsh did not read {path}: {error}")
    if result.returncode != 0:
        trace = result.stderr.splitlines()
        message = next((line[len("UPF-ERROR "):] for line in trace if line.startswith("UPF-ERROR ")), result.stderr.strip())
        where = next((line.strip() for line in trace if "line" in line and "file" in line), "")
        fail(f"{path} does not read: {message} {where}".rstrip())

    commands = []
    for line in result.stdout.splitlines():
        command, *words = json.loads(line)
        options = defaultdict(list)
        names = []
        accepted = COMMANDS[command]
        while words:
            word = words.pop(0)
            if not word.startswith("-"):
                names.append(word)
                continue
            if word not in accepted:
                fail(f"{path} does not read: {command} option {word} is not read by this check")
            if accepted[word] == FLAG:
                options[word].append("")
                continue
            if not words:
                fail(f"{path} does not read: {command} option {word} has no value")
            if accepted[word] == VALUE and word in options:
                fail(f"{path} does not read: {command} option {word} given twice")
            options[word].append(words.pop(0))
        if len(names) != 1:
            fail(f"{path} does not read: {command} takes one name, got {names}")
        commands.append((command, names[0], dict(options)))
    return commands


# ============================================================================
# Netlist with supply pins
# ============================================================================

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\\\S+|\w+)\s*\(\s*(\\\S+\s|[^(){},\s]+)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[[^]]*\]\s*)?(\\\S+|\w+)\s*$")


def bare(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def read_supplies(path, top, supply_nets):
    """Ports and nets of the top, and for each instance its pins on supply nets."""
    text = Path(path).read_text()
    found = re.search(rf"^module\s+{top}\b(.*?)^endmodule", text, re.S | re.M)
    if not found:
        fail(f"module {top} not in {path}")
    ports, nets = {}, set()
    supplies = defaultdict(dict)
    for statement in found.group(1).split(";")[1:]:
        declared = DECLARATION.match(statement)
        if declared:
            kind, name = declared.group(1), bare(declared.group(2))
            nets.add(name)
            if kind != "wire":
                ports[name] = kind
            continue
        instance = INSTANCE.match(statement)
        if not instance or instance.group(1) in ("assign", "module"):
            continue
        for pin, net in CONNECTION.findall(instance.group(3)):
            if bare(net) in supply_nets:
                supplies[bare(instance.group(2))][bare(pin)] = bare(net)
    return ports, nets, supplies


# ============================================================================
# Names in the netlist
# ============================================================================

def hierarchical(name):
    """The flattened netlist writes a generate scope with a dot, the UPF with a slash."""
    return name.replace(".", "/")


class Netlist:
    def __init__(self, design):
        self.design = design
        self.cells = {hierarchical(name): name for name in design.cells}

    def cell(self, name):
        return self.cells.get(hierarchical(name))

    def signal_source(self, netnames, name):
        """Driver of a named net, or of a register that kept the name after its hierarchy was flattened."""
        if name in netnames:
            return self.design.source(netnames[name]["bits"][0])
        for cell in (name, *(cell for cell in self.design.cells if cell.startswith(name + "$"))):
            if cell in self.design.cells and check_clamps.FLOP.fullmatch(self.design.cells[cell]["type"]):
                return (cell, "register"), 0
        return None


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check the names that the UPF uses against the final top netlists.")
    parser.add_argument("upf")
    parser.add_argument("--netlist", required=True, help="the top's final netlist without supply pins")
    parser.add_argument("--pg-netlist", required=True, help="the same netlist with supply pins")
    parser.add_argument("--top", default="rns_top")
    parser.add_argument("--work", required=True, help="folder for build products")
    args = parser.parse_args()

    for path in (args.upf, args.netlist, args.pg_netlist):
        if not Path(path).is_file():
            fail(f"missing input {path}")
    commands = read_upf(args.upf)
    errors = []

    # ---------------------------------------------------------------- supplies
    supply_ports, supply_nets, supply_sets, port_states = set(), set(), {}, defaultdict(set)
    for command, name, options in commands:
        if command == "create_supply_port":
            supply_ports.add(name)
        elif command == "create_supply_net":
            supply_nets.add(name)
        elif command == "connect_supply_net":
            for port in splitlist(options["-ports"][0]):
                if name not in supply_nets or port not in supply_ports:
                    errors.append(f"connect_supply_net {name} -ports {port}: not a supply net and port of the UPF")
                elif port != name:
                    errors.append(f"supply port {port} joins net {name}, but a port of the netlist is its own net")
        elif command == "create_supply_set":
            functions = dict(splitlist(value) for value in options.get("-function", []))
            for function, net in functions.items():
                if net not in supply_nets:
                    errors.append(f"supply set {name} {function} {net} is not a supply net of the UPF")
            supply_sets[name] = functions
        elif command == "add_port_state":
            if name not in supply_ports:
                errors.append(f"add_port_state {name}: not a supply port of the UPF")
            for state in options["-state"]:
                port_states[name].add(splitlist(state)[0])

    ports, nets, supplies = read_supplies(args.pg_netlist, args.top, supply_nets)
    for port in sorted(supply_ports):
        if ports.get(port) != "inout":
            errors.append(f"supply port {port} is not a supply port of {args.pg_netlist}")
    for net in sorted(supply_nets - nets):
        errors.append(f"supply net {net} is not a net of {args.pg_netlist}")

    # ---------------------------------------------------------------- power domains
    Path(args.work).mkdir(parents=True, exist_ok=True)
    try:
        netlist_json = check_clamps.read_netlist(Path(args.netlist).resolve(), Path(args.work), args.top, 300)
    except SystemExit:
        fail(f"{args.netlist} does not read")
    if args.top not in netlist_json["modules"]:
        fail(f"module {args.top} not in {args.netlist}")
    design = check_clamps.Design(netlist_json["modules"][args.top])
    netnames = netlist_json["modules"][args.top]["netnames"]
    netlist = Netlist(design)

    domains, scope_domain, element_domain = {}, None, {}
    for command, name, options in commands:
        if command != "create_power_domain":
            continue
        primary = dict(splitlist(value) for value in options.get("-supply", [])).get("primary")
        if primary not in supply_sets:
            errors.append(f"power domain {name} has no primary supply set of the UPF")
            continue
        domains[name] = primary
        if "-include_scope" in options:
            scope_domain = name
        for element in splitlist(options.get("-elements", [""])[0]):
            if netlist.cell(element) is None:
                errors.append(f"power domain {name} element {element} is not an instance of the netlist")
            element_domain[hierarchical(element)] = name

    slices = sorted(name for name, cell in design.cells.items() if cell["type"] == "rns_slice")
    for name in slices:
        if hierarchical(name) not in element_domain:
            errors.append(f"slice {name} is in no power domain's elements")

    # Every instance takes its power and ground from its domain's supply set
    for instance, pins in supplies.items():
        domain = element_domain.get(hierarchical(instance), scope_domain)
        if domain is None:
            continue
        wanted = set(supply_sets[domains[domain]].values())
        if set(pins.values()) != wanted:
            errors.append(f"{instance} is on {sorted(set(pins.values()))}, its domain {domain} on {sorted(wanted)}")
    supplied = {hierarchical(instance) for instance in supplies}
    for element in element_domain:
        if element not in supplied:
            errors.append(f"element {element} has no supply pin in {args.pg_netlist}")

    # ---------------------------------------------------------------- level shifters
    for command, name, options in commands:
        if command == "set_level_shifter" and options.get("-domain", [""])[0] not in domains:
            errors.append(f"level shifter {name}: domain {options.get('-domain')} is not in the UPF")

    # ---------------------------------------------------------------- isolation
    clamps = {}
    for index, name in enumerate(slices):
        cell = design.cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] != "output":
                continue
            for bit in bits:
                try:
                    found = check_clamps.check_bit(design, index, bit)
                except SystemExit:
                    fail(f"the clamp finder of check_clamps.py stopped at {name}.{pin}")
                if isinstance(found, str):
                    errors.append(f"{name}.{pin} has no clamp: {found}")
                    continue
                clamps[hierarchical(found[0])] = (name, pin, found[1])

    strategies, isolated = 0, {}
    for command, name, options in commands:
        if command != "set_isolation":
            continue
        strategies += 1
        value = {key: values[0] for key, values in options.items()}
        if value.get("-domain") not in domains:
            errors.append(f"{name}: domain {value.get('-domain')} is not in the UPF")
            continue
        if value.get("-clamp_value") != "0" or value.get("-isolation_sense") != "low":
            errors.append(f"{name}: the clamps are AND gates, so the clamp value is 0 and the sense low")
        if domains.get(scope_domain) != value.get("-isolation_supply_set"):
            errors.append(f"{name}: isolation supply {value.get('-isolation_supply_set')} is not the top's")
        if value.get("-location") != "parent":
            errors.append(f"{name}: the clamps are in the parent, not at {value.get('-location')}")

        # Slice pins that the strategy covers
        covered = set()
        excluded = set(splitlist(value.get("-exclude_elements", "")))
        for element in splitlist(value.get("-elements", "")):
            instance, _, pin = element.partition("/")
            cell = netlist.cell(instance)
            if cell is None or element_domain.get(hierarchical(instance)) != value["-domain"]:
                errors.append(f"{name}: element {element} is not in domain {value['-domain']}")
                continue
            outputs = {port for port, direction in design.cells[cell]["port_directions"].items()
                       if direction == "output"}
            if pin and pin not in outputs:
                errors.append(f"{name}: element {element} is not an output pin of the netlist")
            if not pin and value.get("-applies_to") != "outputs":
                errors.append(f"{name}: -applies_to {value.get('-applies_to')} is not read by this check")
            for output in [pin] if pin else outputs:
                if f"{instance}/{output}" not in excluded:
                    covered.add((cell, output))
        for element in excluded:
            instance, _, pin = element.partition("/")
            cell = netlist.cell(instance)
            if cell is None or pin not in design.cells[cell]["connections"]:
                errors.append(f"{name}: excluded element {element} is not a pin of the netlist")

        # Named clamp instances against the clamps of the covered pins
        named = set()
        for entry in splitlist(value.get("-instance", "")):
            instance, pin = splitlist(entry)
            cell = netlist.cell(instance)
            if cell is None:
                errors.append(f"{name} instance {instance} not in the netlist")
                continue
            if design.cells[cell]["port_directions"].get(pin) != "output":
                errors.append(f"{name} instance {instance} has no output pin {pin}")
            named.add(hierarchical(instance))
            if hierarchical(instance) in isolated:
                errors.append(f"{name} instance {instance} is also in {isolated[hierarchical(instance)]}")
            isolated[hierarchical(instance)] = name
        wanted = {clamp for clamp, (instance, pin, _) in clamps.items() if (instance, pin) in covered}
        for clamp in sorted(wanted - named):
            errors.append(f"{name} leaves out clamp {clamp} of {clamps[clamp][0]}.{clamps[clamp][1]}")
        for clamp in sorted(named & (set(clamps) - wanted)):
            errors.append(f"{name} names clamp {clamp} of {clamps[clamp][0]}.{clamps[clamp][1]}, not one of its pins")
        for instance in sorted(named - set(clamps)):
            errors.append(f"{name} names {instance}, which clamps no slice output")

        # Every clamp's enable comes from the isolation signal
        signal = value.get("-isolation_signal", "")
        source = netlist.signal_source(netnames, signal)
        if source is None:
            errors.append(f"{name} isolation signal {signal} is not a net or register of the netlist")
            continue
        for clamp in sorted(named & set(clamps)):
            enable = design.source(clamps[clamp][2])
            if enable[0][0] != source[0][0] or enable[1] % 2 != source[1] % 2:
                errors.append(f"{name} clamp {clamp} is enabled from {enable[0][0]}, not from {signal}")

    for clamp in sorted(set(clamps) - set(isolated)):
        errors.append(f"clamp {clamp} of {clamps[clamp][0]}.{clamps[clamp][1]} is in no isolation strategy")

    # ---------------------------------------------------------------- power states
    psts = {}
    for command, name, options in commands:
        if command == "create_pst":
            psts[name] = splitlist(options["-supplies"][0])
            for supply in psts[name]:
                if supply not in supply_ports and supply not in supply_nets:
                    errors.append(f"power state table {name}: {supply} is not a supply of the UPF")
        elif command == "add_pst_state":
            table = options["-pst"][0]
            states = splitlist(options["-state"][0])
            if table not in psts or len(states) != len(psts[table]):
                errors.append(f"power state {name} does not fit table {table}")
                continue
            for supply, state in zip(psts[table], states):
                if state not in port_states[supply]:
                    errors.append(f"power state {name}: {supply} has no state {state}")

    # ---------------------------------------------------------------- verdict
    for error in errors:
        print(f"  {error}")
    summary = (f"{len(element_domain)} domain elements, {len(supply_ports)} supply ports, "
               f"{len(supply_nets)} supply nets, {strategies} isolation strategies, "
               f"{len(isolated)} isolation instances against {len(clamps)} clamps")
    if errors:
        fail(f"{len(errors)} error{'s' if len(errors) > 1 else ''}; {summary}")
    print(f"UPF CHECK PASS {summary}")


if __name__ == "__main__":
    try:
        main()
    except (KeyError, IndexError, ValueError) as error:
        fail(f"stopped on {error!r}, a UPF line or netlist statement in a form that the check does not read")
