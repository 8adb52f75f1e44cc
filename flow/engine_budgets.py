import argparse
import collections
import os
import re
import sys

ENGINE = re.compile(r"^g_engine\[(\d+)\]\.u_engine\.")
SEQUENTIAL = ("SDF", "DFF", "DLL", "ICG", "fake")
NOT_DATA = {"SI", "SE", "CLK", "GCLK", "clk", "wclk", "rclk"}
TOP = 1 << 31
REPEATERS = ("BUF", "INV", "HB")


# NETLIST
def pin_directions(lefs):
    found = {}
    for lef in lefs:
        master = pin = None
        for line in open(lef):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                found.setdefault(master, {})
            elif words[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and master:
                found[master][pin] = words[1]
    return found


def clean(net):
    return net.strip().lstrip("\\").strip()


def read_netlist(path, directions):
    text = open(path).read()
    body = text.split(";", 1)[1]
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", body, re.M):
        high, low, name = match.groups()
        if high is None:
            outputs.add(name)
        else:
            outputs.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
    instances = []
    drivers = {}
    loads = collections.defaultdict(list)
    for match in re.finditer(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);\s*$", body, re.S | re.M):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "assign"):
            continue
        index = len(instances)
        instances.append((clean(name), master))
        for pin_match in re.finditer(r"\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)", connections, re.S):
            pin, expression = pin_match.groups()
            if expression.startswith("{"):
                bits = expression[1:-1].split(",")
                connected = [(f"{pin}[{len(bits) - 1 - i}]", bit) for i, bit in enumerate(bits)]
            elif expression:
                connected = [(pin, expression)]
            else:
                connected = []
            output = directions[master].get(pin, "INPUT") == "OUTPUT"
            for full_pin, net in connected:
                if output:
                    drivers[clean(net)] = (index, full_pin)
                else:
                    loads[clean(net)].append((index, full_pin))
    return instances, drivers, loads, outputs


# ENGINE AREAS
def classify(instances, drivers, loads, outputs):
    """Owner bits of every register, and the combinational cells of each engine.

    A combinational cell belongs to engine e when every register that it
    reaches is one of that engine's, and one of these holds: an input comes
    from the engine, it is a repeater, or all its inputs come from registers
    through repeaters. A port then has one point where the top's shared
    logic and repeaters hand over to a tree of the engine's own, as at the
    pin of the hardened engine. The last gates of a grant that only engine
    e reads stay in the top, while a select between two registered inputs
    (new value or snapshot) is the engine's. A cell that reads another
    engine's register directly is an arbiter's and stays in the top.
    """
    owner = {}
    for index, (name, master) in enumerate(instances):
        if master.startswith(SEQUENTIAL):
            match = ENGINE.match(name)
            owner[index] = 1 << int(match.group(1)) if match else TOP
    output_nets = collections.defaultdict(list)
    for net, (index, _) in drivers.items():
        output_nets[index].append(net)

    # fan-out owners, in reverse topological order of the combinational cells
    successors = collections.defaultdict(set)
    indegree = collections.Counter()
    combinational = [i for i in range(len(instances)) if i not in owner]
    for index in combinational:
        for net in output_nets[index]:
            for load, _ in loads.get(net, []):
                if load not in owner and load not in successors[index]:
                    successors[index].add(load)
                    indegree[load] += 1
    order = [i for i in combinational if indegree[i] == 0]
    for index in order:
        for load in successors[index]:
            indegree[load] -= 1
            if indegree[load] == 0:
                order.append(load)
    if len(order) != len(combinational):
        sys.exit("engine_budgets: combinational loop in the netlist")
    fanout = {}
    for index in reversed(order):
        bits = 0
        for net in output_nets[index]:
            if net in outputs:
                bits |= TOP
            for load, pin in loads.get(net, []):
                if load in owner:
                    if pin.split("[")[0] not in NOT_DATA:
                        bits |= owner[load]
                else:
                    bits |= fanout[load]
        fanout[index] = bits

    # engine cells, forward from the engine's registers
    inside = dict(owner)
    inputs_of = collections.defaultdict(list)
    for net, net_loads in loads.items():
        for load, pin in net_loads:
            if load not in owner:
                inputs_of[load].append(net)
    registered = dict(owner)                        # repeated register outputs, by owner
    for index in order:
        sources = [drivers[net][0] for net in inputs_of[index] if net in drivers]
        from_registers = all(source in registered for source in sources)
        repeater = instances[index][1].startswith(REPEATERS)
        if repeater and from_registers and sources:
            registered[index] = registered[sources[0]]
        bits = fanout[index]
        if bits == 0 or bits == TOP or bits & (bits - 1) or not sources:
            continue
        other_engine = any(registered.get(source, bits) & ~bits & ~TOP for source in sources)
        if other_engine:
            continue
        if any(inside.get(source) == bits for source in sources) or repeater or from_registers:
            inside[index] = bits
    return owner, inside, fanout


# ENGINE PORTS
# Sources of each engine input in the flat netlist, by the registers in its
# fan-in: interface, port, pattern. The first match names the port, and a
# crossing that matches several inputs (a gate that synthesis shared between
# the reset and r_valid) is measured for each.
INPUT_SOURCES = [
    ("dispatch", "start_valid", r"^u_dispatcher\.start_valid$"),
    ("dispatch", "start_ctx", r"^u_dispatcher\.ctx_q$"),
    ("dispatch", "start_header", r"^u_ctx_store\.hdr_rd_header$"),
    ("context read", "ctx_rd_ready",
     r"^u_ctx_store\.(priority_mask|read_valid)$|^u_ingress\.ctx_wr_valid$|u_engine\.ctx_rd_valid$"),
    ("context read", "ctx_rd_data_valid", r"^u_ctx_store\.rd_data_valid$"),
    ("context read", "ctx_rd_even", r"^u_ctx_store\.rd_even$"),
    ("context read", "ctx_rd_odd", r"^u_ctx_store\.rd_odd$"),
    ("locks", "lock_req_ready", r"^u_lock_xbar\.priority_mask$|^g_bank\[\d+\]\.u_bank\.|u_engine\.lock_req(_valid)?$"),
    ("locks", "lock_rsp_valid", r"^u_lock_xbar\.eng_rsp_valid$"),
    ("locks", "lock_rsp", r"^u_lock_xbar\.eng_rsp$"),
    ("memory read", "ar_ready", r"^u_mem_port\.(ar_mask|read_count|ar_skid_valid)$|u_engine\.ar_valid$"),
    ("memory read", "r_valid", r"^u_mem_port\.r_valid$"),
    ("memory read", "r_target", r"^u_mem_port\.r_target$"),
    ("memory read", "r_data", r"^u_mem_port\.r_data$"),
    ("memory read", "r_error", r"^u_mem_port\.r_error$"),
    ("memory write", "w_ready",
     r"^u_mem_port\.(w_mask|write_count|aw_skid_valid|w_skid_valid)$|u_engine\.w_valid$"),
    ("memory write", "b_valid", r"^u_mem_port\.b_valid$"),
    ("memory write", "b_target", r"^u_mem_port\.b_target$"),
    ("memory write", "b_error", r"^u_mem_port\.b_error$"),
    ("snapshot read", "snap_rd_ready", r"^u_snapshot\.priority_mask$|u_engine\.snap_rd_valid$"),
    ("snapshot read", "snap_rd_data_valid", r"^u_snapshot\.rd_data_valid$"),
    ("snapshot read", "snap_rd_data", r"^u_snapshot\.rd_data$"),
    ("completion", "cpl_ready",
     r"^u_completion\.(priority_mask|reserved)$|^u_dispatcher\.cpl_valid$|u_engine\.cpl_valid$"),
    ("configuration", "lock_timeout", r"^u_apb_regs\.core_cfg_q$"),
    ("reset", "rst_n", r"^u_core_reset\.timed_q$|^u_mbist\.reinit_q$"),
]

# Output registers of the engine and the ports that they drive
OUTPUT_REGISTERS = {
    "idle": ["idle"],
    "ctx_rd_valid": ["ctx_rd_valid"],
    "ctx_q": ["ctx_rd_entry", "cpl_ctx"],
    "fetch_pair": ["ctx_rd_entry"],
    "lock_req_valid": ["lock_req_valid"],
    "lock_req": ["lock_req"],
    "ar_valid": ["ar_valid"],
    "access_word": ["ar_addr", "w_addr"],
    "access_target": ["ar_target", "w_target"],
    "w_valid": ["w_valid"],
    "w_data": ["w_data"],
    "snap_rd_valid": ["snap_rd_valid"],
    "snap_rd_target": ["snap_rd_target"],
    "cpl_valid": ["cpl_valid"],
    "cpl_status": ["cpl"],
    "cpl_index": ["cpl"],
    "header_q": ["cpl"],
    "lock_retry": ["lock_retry"],
}

OUTPUT_INTERFACES = {
    "idle": "dispatch",
    "ctx_rd_valid": "context read",
    "ctx_rd_entry": "context read",
    "lock_req_valid": "locks",
    "lock_req": "locks",
    "ar_valid": "memory read",
    "ar_addr": "memory read",
    "ar_target": "memory read",
    "w_valid": "memory write",
    "w_addr": "memory write",
    "w_data": "memory write",
    "w_target": "memory write",
    "snap_rd_valid": "snapshot read",
    "snap_rd_target": "snapshot read",
    "cpl_valid": "completion",
    "cpl": "completion",
    "cpl_ctx": "completion",
    "lock_retry": "configuration",
}

# Ready inputs that close a loop through the top in one cycle, with the
# engine registers at the far end
LOOP_READIES = {
    "ctx_rd_ready": ["ctx_rd_valid"],
    "lock_req_ready": ["lock_req_valid", "lock_req"],
    "ar_ready": ["ar_valid"],
    "w_ready": ["w_valid"],
    "snap_rd_ready": ["snap_rd_valid"],
    "cpl_ready": ["cpl_valid"],
}


def register_name(name):
    return re.sub(r"(\[\d+\])+$", "", re.sub(r"\$.*$", "", name))


def data_pin(pin):
    return pin.split("[")[0] not in NOT_DATA


def fanin_registers(net, instances, drivers, inputs_of, owner):
    found = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen or current not in drivers:
            continue
        seen.add(current)
        index = drivers[current][0]
        if index in owner:
            found.add(index)
        else:
            stack.extend(inputs_of[index])
    return found


def boundary(args):
    directions = pin_directions(args.lef)
    instances, drivers, loads, outputs = read_netlist(args.netlist, directions)
    owner, inside, fanout = classify(instances, drivers, loads, outputs)
    inputs_of = collections.defaultdict(list)
    for net, net_loads in loads.items():
        for load, _ in net_loads:
            inputs_of[load].append(net)
    engines = sorted({int(ENGINE.match(name).group(1)) for name, _ in instances if ENGINE.match(name)})

    records = []
    problems = []
    counts = collections.Counter()
    for engine in engines:
        bit = 1 << engine
        for net in sorted(loads):
            driver = drivers.get(net)
            driven_inside = driver is not None and inside.get(driver[0]) == bit
            crossing = []
            for load, pin in loads[net]:
                if not data_pin(pin):
                    continue
                load_inside = inside.get(load) == bit
                if not driven_inside and load_inside:
                    crossing.append((load, pin))
                elif driven_inside and not load_inside and (load in owner or fanout.get(load, 0)):
                    crossing.append((load, pin))
            if not crossing:
                continue
            pins = [f"{instances[load][0]}/{pin}" for load, pin in crossing]

            # OUTPUTS
            if driven_inside:
                index = driver[0]
                name = register_name(instances[index][0])
                base = name.split(".")[-1]
                if index not in owner or base not in OUTPUT_REGISTERS:
                    problems.append(f"engine {engine}: {instances[index][0]} drives the top and is no output register")
                    continue
                ports = OUTPUT_REGISTERS[base]
                interface = OUTPUT_INTERFACES[ports[0]]
                records.append(("output", engine, interface, ports, net, [f"{instances[index][0]}/{driver[1]}"], pins))
                counts[engine, "output"] += 1
                continue

            # INPUTS
            if driver is None:
                problems.append(f"engine {engine}: net {net} enters from a top port")
                continue
            sources = fanin_registers(net, instances, drivers, inputs_of, owner)
            if not sources:
                counts[engine, "constant"] += 1
                continue
            names = {register_name(instances[index][0]) for index in sources}
            if all(owner[index] == bit for index in sources):
                counts[engine, "own"] += 1
                records.append(("own", engine, "", sorted({name.split(".")[-1] for name in names}), net,
                                sorted(instances[index][0] for index in sources), pins))
                continue
            matched = [(interface, port) for interface, port, pattern in INPUT_SOURCES
                       if any(re.search(pattern, name) for name in names)]
            if not matched:
                problems.append(f"engine {engine}: net {net} from {sorted(names)[:4]} names no engine input")
                continue
            interface = matched[0][0]
            ports = list(dict.fromkeys(port for _, port in matched))
            launch = sorted(instances[index][0] for index in sources
                            if owner[index] != TOP and ports[0] in LOOP_READIES
                            and register_name(instances[index][0]).split(".")[-1] in LOOP_READIES[ports[0]])
            records.append(("input", engine, interface, ports, net, launch, pins))
            counts[engine, "input"] += 1

    with open(args.out, "w") as out:
        out.write("set engine_boundary {\n")
        for kind, engine, interface, ports, net, launch, pins in records:
            items = " ".join("{" + item + "}" for item in launch)
            load_pins = " ".join("{" + pin + "}" for pin in pins)
            out.write(f"  {{{kind} {engine} {{{interface}}} {{{' '.join(ports)}}} {{{net}}} {{{items}}} {{{load_pins}}}}}\n")
        out.write("}\n")
    for engine in engines:
        print(f"engine {engine}: {counts[engine, 'input']} input nets, {counts[engine, 'output']} output nets, "
              f"{counts[engine, 'own']} own register nets through a top repeater, "
              f"{counts[engine, 'constant']} constant nets")
    for problem in problems:
        print(problem)
    return 1 if problems else 0


# BUDGETS
# The derivative's die grows from the four-engine core (151.5 x 202.2 um)
# to about 178.8 x 238.4 um, so the distance part of every outside path
# (repeaters and wires) is scaled by the ratio of the core heights.
DISTANCE_SCALE = 238.4 / 202.2
MARGIN = 20.0                                  # ps, clock tap of the engine against the top's leaves
LEVEL = 25.0                                   # ps, one more gate where the top's logic grows with the engines
HOLD_MARGIN = 20.0                             # ps

# Ports whose top side grows with the engine count: an arbiter of twice as
# many requesters, a select or crossbar of twice as many engines, or a
# broadcast to twice as many loads. Every output feeds one of these.
GROWING = {
    "ctx_rd_ready", "lock_req_ready", "ar_ready", "w_ready", "snap_rd_ready", "cpl_ready",
    "start_ctx", "start_header", "ctx_rd_even", "ctx_rd_odd", "r_target", "r_data", "r_error",
    "b_target", "b_error", "snap_rd_data", "lock_timeout", "rst_n",
}

# The flat reset tree is shared with the top's own flops, so its latest
# branch into an engine (605 ps) says nothing of an engine pin that the top
# feeds from a branch of its own. The reset is budgeted from the engine's
# side instead: the engine keeps its flat inside part and a margin, and the
# top must reach every engine pin within the rest.
ENGINE_SIDE = {"rst_n"}

SCALAR = {
    "rst_n", "start_valid", "idle", "ctx_rd_valid", "ctx_rd_ready", "ctx_rd_data_valid", "lock_req_valid",
    "lock_req_ready", "lock_rsp_valid", "ar_valid", "ar_ready", "r_valid", "r_error", "w_valid", "w_ready",
    "b_valid", "b_error", "snap_rd_valid", "snap_rd_ready", "snap_rd_data_valid", "cpl_valid", "cpl_ready",
    "lock_retry",
}

INTERFACES = ["reset", "dispatch", "context read", "locks", "memory read", "memory write", "snapshot read",
              "completion", "configuration"]


def read_table(path):
    lines = open(path).read().splitlines()
    names = lines[0].split("\t")
    return [dict(zip(names, line.split("\t"))) for line in lines[1:]]


def number(text):
    return None if text == "-" else float(text)


def round_up(value):
    return 5 * -(-value // 5)


def round_down(value):
    return 5 * (value // 5)


def budgets(args):
    ss = read_table(os.path.join(args.dir, "pins_ss.tsv"))
    ff = read_table(os.path.join(args.dir, "pins_ff.tsv"))
    split = {(row["kind"], row["engine"], row["port"]): row for row in read_table(os.path.join(args.dir, "split_ss.tsv"))}
    interface_of = {port: interface for interface, port, _ in INPUT_SOURCES}
    interface_of.update(OUTPUT_INTERFACES)

    # worst figures of each port over the engines
    ports = {}
    for slow, fast in zip(ss, ff):
        if slow["kind"] == "own" or number(slow["arrival"]) is None:
            continue
        output = slow["kind"] == "output"
        for port in slow["ports"].split():
            entry = ports.setdefault((slow["kind"], port), {
                "outside": -1e9, "inside": -1e9, "slack": 1e9, "early": 1e9, "holds": -1e9, "engine": None})
            if output:
                wire = number(slow["arrival"]) - number(slow["driver_arrival"])
                outside = number(slow["needed"]) + wire
                inside = number(slow["driver_arrival"])
                holds = [number(row["holds"]) - (number(row["early"]) - number(row["driver_early"]))
                         for row in (slow, fast) if number(row["holds"]) is not None]
                early = [number(row["driver_early"]) for row in (slow, fast)]
            else:
                outside = number(slow["arrival"])
                inside = number(slow["needed"])
                holds = [number(row["holds"]) for row in (slow, fast) if number(row["holds"]) is not None]
                early = [number(row["early"]) for row in (slow, fast) if number(row["early"]) is not None]
            if outside > entry["outside"]:
                entry["outside"] = outside
                entry["engine"] = slow["engine"]
            entry["inside"] = max(entry["inside"], inside)
            entry["slack"] = min(entry["slack"], number(slow["slack"]))
            entry["early"] = min([entry["early"]] + early)
            entry["holds"] = max([entry["holds"]] + holds)

    period = args.period
    uncertainty = args.uncertainty
    rows = []
    for (kind, port), entry in ports.items():
        parts = split.get((kind, entry["engine"], port))
        distance = float(parts["repeaters"]) + float(parts["wires"]) if parts else 0.0
        growth = (DISTANCE_SCALE - 1) * distance + (LEVEL if kind == "output" or port in GROWING else 0.0)
        if port in ENGINE_SIDE:
            budget = round_down(period - uncertainty - entry["inside"] - MARGIN)
        else:
            budget = round_up(entry["outside"] + growth + MARGIN)
        if kind == "input":
            hold = round_down(entry["early"] - HOLD_MARGIN)
        else:
            hold = round_down(-entry["holds"] - HOLD_MARGIN)
        rows.append({
            "interface": interface_of[port], "kind": kind, "port": port,
            "outside": entry["outside"], "distance": distance, "inside": entry["inside"], "slack": entry["slack"],
            "budget": budget, "left": period - uncertainty - budget, "hold": hold,
        })
    rows.sort(key=lambda row: (INTERFACES.index(row["interface"]), row["kind"], row["port"]))
    return rows


def write_sdc(rows, path):
    with open(path, "w") as sdc:
        sdc.write("# Generated by flow/engine_budgets.py from the flat layout's paths (flow/engine_budgets.tcl).\n")
        sdc.write("# Port budgets of the engine partition in the functional mode, in ps from the mean clock\n")
        sdc.write("# arrival at the engine's registers.\n")
        sdc.write("source /opt/signoff/sdc.tcl\n")
        sdc.write("set engine_clock [at_mean_arrival clk]\n")
        for interface in INTERFACES:
            group = [row for row in rows if row["interface"] == interface]
            if not group:
                continue
            sdc.write(f"\n# {interface.upper()}\n")
            for row in group:
                command = "set_input_delay" if row["kind"] == "input" else "set_output_delay"
                target = row["port"] if row["port"] in SCALAR else "{" + row["port"] + "[*]}"
                sdc.write(f"{command} {{*}}$engine_clock -max {row['budget']:.0f} [get_ports {target}]\n")
                sdc.write(f"{command} {{*}}$engine_clock -min {row['hold']:.0f} [get_ports {target}]\n")


def write_table(rows, path):
    columns = ["interface", "port", "dir", "outside (ps)", "inside (ps)", "slack (ps)",
               "budget (ps)", "left in the engine (ps)", "hold budget (ps)"]
    with open(path, "w") as table:
        table.write(".. list-table::\n   :header-rows: 1\n\n")
        table.write("".join(f"   {'*' if i == 0 else ' '} - {name}\n" for i, name in enumerate(columns)))
        for row in rows:
            cells = [row["interface"], f"``{row['port']}``", "in" if row["kind"] == "input" else "out",
                     f"{row['outside']:.0f}", f"{row['inside']:.0f}", f"{row['slack']:.0f}",
                     f"{row['budget']:.0f}", f"{row['left']:.0f}", f"{row['hold']:.0f}"]
            table.write("".join(f"   {'*' if i == 0 else ' '} - {cell}\n" for i, cell in enumerate(cells)))


def write_loops(directory, path):
    """The worst path of each ready loop over every pair of engines."""
    worst = {}
    pairs = collections.Counter()
    for row in read_table(os.path.join(directory, "loops.tsv")):
        if row["slack_ps"] == "-":
            continue
        pairs[row["port"]] += 1
        if row["port"] not in worst or float(row["slack_ps"]) < float(worst[row["port"]]["slack_ps"]):
            worst[row["port"]] = row
    columns = ["ready", "registers at the far end", "engine pairs", "worst pair", "launch (ps)", "top (ps)",
               "capture (ps)", "slack (ps)", "slack grown (ps)"]
    with open(path, "w") as table:
        table.write(".. list-table::\n   :header-rows: 1\n\n")
        table.write("".join(f"   {'*' if i == 0 else ' '} - {name}\n" for i, name in enumerate(columns)))
        for port in LOOP_READIES:
            row = worst[port]
            top = float(row["top_ps"])
            grown = float(row["slack_ps"]) - (DISTANCE_SCALE - 1) * top - LEVEL - MARGIN
            cells = [f"``{port}``", ", ".join(f"``{name}``" for name in LOOP_READIES[port]), f"{pairs[port]}",
                     f"{row['launch_engine']} to {row['capture_engine']}", row["launch_ps"], row["top_ps"],
                     row["capture_ps"], row["slack_ps"], f"{grown:.0f}"]
            table.write("".join(f"   {'*' if i == 0 else ' '} - {cell}\n" for i, cell in enumerate(cells)))


def sdc(args):
    rows = budgets(args)
    measured = {row["port"] for row in rows}
    missing = [port for port in SCALAR | set(OUTPUT_INTERFACES) | {port for _, port, _ in INPUT_SOURCES}
               if port not in measured]
    if missing:
        print(f"engine_budgets: no measurement for {', '.join(sorted(missing))}")
        return 1
    write_sdc(rows, args.sdc)
    write_table(rows, args.table)
    write_loops(args.dir, args.loops)
    short = [row for row in rows if row["left"] < row["inside"]]
    for row in rows:
        flag = "  SHORT" if row in short else ""
        print(f"{row['kind']:6} {row['port']:18} outside {row['outside']:6.1f} inside {row['inside']:6.1f} "
              f"budget {row['budget']:4.0f} left {row['left']:6.1f} hold {row['hold']:4.0f}{flag}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    find = commands.add_parser("boundary")
    find.add_argument("--netlist", required=True)
    find.add_argument("--lef", nargs="+", required=True)
    find.add_argument("--out", required=True)
    write = commands.add_parser("sdc")
    write.add_argument("--dir", required=True)
    write.add_argument("--period", type=float, default=909.0)
    write.add_argument("--uncertainty", type=float, default=27.27)
    write.add_argument("--sdc", required=True)
    write.add_argument("--table", required=True)
    write.add_argument("--loops", required=True)
    args = parser.parse_args()
    return boundary(args) if args.command == "boundary" else sdc(args)


if __name__ == "__main__":
    sys.exit(main())
