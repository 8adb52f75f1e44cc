import argparse
import random
import re
import sys
from pathlib import Path

SCAN_PORTS = 32
MIN_OVERLAP = 32

KIT_FLAVOUR = '_ASAP7_75t_R'
FLAVOURS = ('R', 'L', 'SL')

MODULE_PATTERN = re.compile(r'^\s*module\s+(\w+)\b.*?^\s*endmodule\b[^\n]*\n', re.M | re.S)
INSTANCE_PATTERN = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(', re.M)


class InputError(Exception):
    pass


class Chain:
    def __init__(self, number):
        self.number = number
        self.elements = []
        self.gate = None
        self.complete = False

    def flops(self):
        return [element for element in self.elements if element['kind'] == 'flop']

    def lockups(self):
        return [element for element in self.elements if element['kind'] == 'lockup']


# CHAIN FILE
def parse_bit(text, where):
    if text not in ('0', '1'):
        raise InputError(f'{where}: expected 0 or 1, found {text!r}')
    return int(text)


def read_chains(path):
    if not path.is_file():
        raise InputError(f'{path}: no such file')

    chains = {}
    chain = None
    names = set()
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        where = f'{path}:{line_number}'
        if not line.strip() or line.startswith('#'):
            continue

        fields = line.split('\t')
        if len(fields) < 3 or not fields[0].isdigit():
            raise InputError(f'{where}: expected chain, kind and name')
        number = int(fields[0])
        kind = fields[1]
        name = fields[2]

        if kind == 'in':
            if chain is not None and not chain.complete:
                raise InputError(f'{where}: chain {chain.number} has no out line')
            if number in chains:
                raise InputError(f'{where}: chain {number} appears twice')
            if name != f'scan_in[{number}]' or len(fields) != 3:
                raise InputError(f'{where}: chain {number} must start at scan_in[{number}]')
            chain = Chain(number)
            chains[number] = chain
            continue

        if chain is None or chain.complete or number != chain.number:
            raise InputError(f'{where}: line outside an open chain')
        if name in names:
            raise InputError(f'{where}: {name} appears twice')
        names.add(name)

        if kind == 'flop':
            if len(fields) != 7:
                raise InputError(f'{where}: a flop needs 7 columns')
            if chain.gate is not None:
                raise InputError(f'{where}: flop after the output gate')
            if fields[4] != str(len(chain.flops())):
                raise InputError(f'{where}: position {fields[4]}, expected {len(chain.flops())}')
            chain.elements.append({
                'kind': kind,
                'name': name,
                'clock': fields[3],
                'position': int(fields[4]),
                'si_inverted': parse_bit(fields[5], where),
                'out_inverted': parse_bit(fields[6], where),
            })
        elif kind == 'lockup':
            if len(fields) != 4 or chain.gate is not None:
                raise InputError(f'{where}: a lockup needs 4 columns and must precede the gate')
            chain.elements.append({'kind': kind, 'name': name, 'clock': fields[3]})
        elif kind == 'gate':
            if len(fields) != 3 or chain.gate is not None:
                raise InputError(f'{where}: one gate line of 3 columns a chain')
            chain.gate = name
        elif kind == 'out':
            if name != f'scan_out[{number}]' or len(fields) != 3:
                raise InputError(f'{where}: chain {number} must end at scan_out[{number}]')
            if chain.gate is None or not chain.flops():
                raise InputError(f'{where}: chain {number} has no flops or no gate')
            chain.complete = True
        else:
            raise InputError(f'{where}: unknown kind {kind!r}')

    if chain is not None and not chain.complete:
        raise InputError(f'{path}: chain {chain.number} has no out line')
    if sorted(chains) != list(range(SCAN_PORTS)):
        raise InputError(f'{path}: chains {sorted(chains)}, expected 0 to {SCAN_PORTS - 1}')
    return [chains[number] for number in range(SCAN_PORTS)]


def write_chains(chains, header, path):
    lines = list(header)
    for chain in chains:
        lines.append(f'{chain.number}\tin\tscan_in[{chain.number}]')
        for element in chain.elements:
            if element['kind'] == 'flop':
                lines.append('\t'.join(str(field) for field in (
                    chain.number, 'flop', element['name'], element['clock'], element['position'],
                    element['si_inverted'], element['out_inverted'])))
            else:
                lines.append(f"{chain.number}\tlockup\t{element['name']}\t{element['clock']}")
        lines.append(f'{chain.number}\tgate\t{chain.gate}')
        lines.append(f'{chain.number}\tout\tscan_out[{chain.number}]')
    path.write_text('\n'.join(lines) + '\n')


# NAMES
def netlist_name(name):
    return name.replace('\\[', '[').replace('\\]', ']')


def escaped(name):
    return '\\' + netlist_name(name) + ' '


def read_instances(path):
    if not path.is_file():
        raise InputError(f'{path}: no such file')
    instances = {}
    for match in INSTANCE_PATTERN.finditer(path.read_text()):
        name = match.group(2)
        if name.startswith('\\'):
            name = name[1:]
        instances[name] = match.group(1)
    return instances


# CELL MODELS
def write_models(kit_files, own_files, out_dir):
    own = set()
    for path in own_files:
        own.update(re.findall(r'^\s*module\s+(\w+)', path.read_text(), re.M))

    text = ''
    for path in kit_files:
        if not path.is_file():
            raise InputError(f'{path}: no such file')
        text += path.read_text() + '\n'

    def drop_own(match):
        return '' if match.group(1) in own else match.group(0)

    out_dir.mkdir(parents=True, exist_ok=True)
    for flavour in FLAVOURS:
        renamed = text.replace(KIT_FLAVOUR, f'_ASAP7_75t_{flavour}')
        renamed = MODULE_PATTERN.sub(drop_own, renamed)
        (out_dir / f'cells_{flavour}.v').write_text(renamed)


# BENCH
def shift_cycles(chains, extra):
    return max(len(chain.flops()) for chain in chains) + extra


def pattern_bits(chains, cycles, seed):
    generator = random.Random(seed)
    return [[generator.getrandbits(1) for _ in range(cycles)] for _ in chains]


def write_bench(chains, out_dir, extra, snapshots, seed):
    cycles = shift_cycles(chains, extra)
    bits = pattern_bits(chains, cycles, seed)
    out_dir.mkdir(parents=True, exist_ok=True)

    words = []
    for cycle in range(cycles):
        word = sum(bits[chain.number][cycle] << chain.number for chain in chains)
        words.append(f'{word:08x}')
    (out_dir / 'pattern.hex').write_text('\n'.join(words) + '\n')

    # Flops give QN and lockup latches Q, in chain order
    lines = ['task automatic print_states(input int edge_number);']
    for chain in chains:
        pins = []
        for element in chain.elements:
            pin = 'QN' if element['kind'] == 'flop' else 'Q'
            pins.append(f"dut.{escaped(element['name'])}.{pin}")
        lines.append(f'  $display("SCAN_STATE %0d {chain.number} %b", edge_number, {{')
        lines.append(',\n'.join(f'    {pin}' for pin in pins))
        lines.append('  });')
    lines.append('endtask')
    (out_dir / 'scan_shift_states.svh').write_text('\n'.join(lines) + '\n')

    (out_dir / 'plusargs.txt').write_text(f'+cycles={cycles} +snapshots={snapshots}\n')


# CHECK
def read_log(path, cycles):
    outputs = {}
    states = {}
    ended = False
    if not path.is_file():
        raise InputError(f'{path}: no such file')
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == 'SCAN_OUT' and len(fields) == 3 and fields[1].isdigit() and len(fields[2]) == SCAN_PORTS:
            outputs[int(fields[1])] = fields[2][::-1]
        elif fields[0] == 'SCAN_STATE' and len(fields) == 4 and fields[1].isdigit() and fields[2].isdigit():
            states[(int(fields[1]), int(fields[2]))] = fields[3]
        elif fields[0] == 'SHIFT' and fields[1:] == ['END']:
            ended = True
    if not ended:
        raise InputError(f'{path}: the simulation did not reach its end')
    if sorted(outputs) != list(range(cycles)):
        raise InputError(f'{path}: {len(outputs)} output samples, expected {cycles}')
    return outputs, states


def measure_length(sent, received):
    cycles = len(sent)
    for delay in range(cycles - MIN_OVERLAP + 1):
        for parity in (0, 1):
            if all(received[cycle] == str(sent[cycle - delay] ^ parity) for cycle in range(delay, cycles)):
                return delay, parity
    return None, None


def structure_faults(chain):
    faults = []
    flops = chain.flops()

    parities = {flop['si_inverted'] ^ flop['out_inverted'] for flop in flops}
    if len(parities) != 1:
        faults.append('inversion columns disagree')

    previous = None
    pending_lockup = None
    for element in chain.elements:
        if element['kind'] == 'lockup':
            if previous is None or pending_lockup is not None or element['clock'] != previous['clock']:
                faults.append(f"lockup {element['name']} not on the clock of the flop before it")
            pending_lockup = element
            continue
        if previous is not None:
            crossing = element['clock'] != previous['clock']
            if crossing and pending_lockup is None:
                faults.append(f"no lockup between {previous['name']} and {element['name']}")
            if pending_lockup is not None and not crossing:
                faults.append(f"lockup {pending_lockup['name']} where the clock does not change")
        previous = element
        pending_lockup = None
    if pending_lockup is not None:
        faults.append(f"lockup {pending_lockup['name']} after the last flop")
    return faults


def netlist_faults(chains, instances):
    faults = []
    listed = set()
    for chain in chains:
        for element in chain.elements:
            name = netlist_name(element['name'])
            listed.add(name)
            cell = instances.get(name)
            if element['kind'] == 'flop' and (cell is None or not cell.startswith('SDF')):
                faults.append((chain.number, f"{name} is no scan flop of the netlist ({cell})"))
            if element['kind'] == 'lockup' and (cell is None or not cell.startswith('DLL')):
                faults.append((chain.number, f"{name} is no lockup latch of the netlist ({cell})"))
    unlisted = sorted(name for name, cell in instances.items() if cell.startswith('SDF') and name not in listed)
    return faults, unlisted


def check_chain(chain, sent, outputs, states, cycles, edges):
    faults = structure_faults(chain)
    flops = chain.flops()
    length = len(flops)
    parity = flops[0]['si_inverted'] ^ flops[0]['out_inverted']
    received = [outputs[cycle][chain.number] for cycle in range(cycles)]

    measured, measured_parity = measure_length(sent, received)
    shown_length = 'none' if measured is None else str(measured)
    if measured != length:
        faults.append(f'length {length} in the chain file, {shown_length} measured')
    elif measured_parity != parity:
        faults.append(f'parity {parity} in the chain file, {measured_parity} measured')

    compared = cycles - length
    wrong = [cycle for cycle in range(length, cycles) if received[cycle] != str(sent[cycle - length] ^ parity)]
    if wrong:
        faults.append(f'{len(wrong)} of {compared} outputs wrong, first at cycle {wrong[0]}')

    # State after a rising edge, read with the clocks low
    # A flop shows QN, and a lockup latch passes on the QN of the flop before it.
    snapshots = [edge for edge in edges if (edge, chain.number) in states]
    if len(snapshots) != len(edges):
        faults.append(f'{len(snapshots)} of {len(edges)} state snapshots')
    wrong_states = {}
    for edge in snapshots:
        printed = states[(edge, chain.number)]
        if len(printed) != len(chain.elements):
            faults.append(f'state at edge {edge} has {len(printed)} bits, expected {len(chain.elements)}')
            continue
        shown = None
        for element, value in zip(chain.elements, printed):
            if element['kind'] == 'flop':
                shown = str(1 - (sent[edge - element['position']] ^ element['si_inverted']))
            if value != shown:
                wrong_states.setdefault(element['name'], []).append(edge)
    if wrong_states:
        first = next(iter(wrong_states))
        faults.append(f'{len(wrong_states)} elements hold wrong states, first {netlist_name(first)}')

    lockups = len(chain.lockups())
    summary = (f'chain {chain.number:2d}  flops {length:4d}  measured {shown_length:>4}'
               f'  parity {parity}  lockups {lockups}  outputs {compared - len(wrong):4d}/{compared}'
               f'  snapshots {len(snapshots)}/{len(edges)}')
    return summary, faults


def check(chains, netlist, pattern_seed, extra, snapshots, log):
    instances = read_instances(netlist)
    cycles = shift_cycles(chains, extra)
    edges = range(cycles - snapshots, cycles)
    sent = pattern_bits(chains, cycles, pattern_seed)
    outputs, states = read_log(log, cycles)
    element_faults, unlisted = netlist_faults(chains, instances)

    failed = []
    for chain in chains:
        summary, faults = check_chain(chain, sent[chain.number], outputs, states, cycles, edges)
        faults += [fault for number, fault in element_faults if number == chain.number]
        if faults:
            failed.append(chain.number)
            print(f'{summary}  FAIL: ' + '; '.join(faults))
        else:
            print(f'{summary}  pass')

    flops = sum(len(chain.flops()) for chain in chains)
    print(f'scan flops: {flops} on chains, {len(unlisted)} more in the netlist')
    for name in unlisted[:10]:
        print(f'  not on a chain: {name}')
    return not failed and not unlisted


# BAD INPUTS
def middle_pair(chain):
    flops = chain.flops()
    middle = len(flops) // 2
    for index in range(middle, len(flops) - 1):
        if flops[index]['clock'] == flops[index + 1]['clock']:
            return flops[index], flops[index + 1]
    raise InputError(f'chain {chain.number}: no two neighbouring flops on one clock')


def swap_flops(chain):
    first, second = middle_pair(chain)
    first['name'], second['name'] = second['name'], first['name']


def drop_flop(chain):
    flops = chain.flops()
    dropped = flops[len(flops) // 2]
    chain.elements.remove(dropped)
    for flop in flops:
        if flop['position'] < dropped['position']:
            flop['out_inverted'] ^= 1
        elif flop['position'] > dropped['position']:
            flop['position'] -= 1
            flop['si_inverted'] ^= 1


def cut_scan_input(chain, text):
    flops = chain.flops()
    name = netlist_name(flops[len(flops) // 2]['name'])
    start = text.find(escaped(name) + ' (')
    if start < 0:
        raise InputError(f'{name} not found in the netlist')
    end = text.index(');', start)
    instance, count = re.subn(r'\.SI\([^)]*\)', '.SI()', text[start:end])
    if count != 1:
        raise InputError(f'{name}: expected one SI connection')
    return text[:start] + instance + text[end:]


def write_bad(chains_path, netlist_path, out_dir, swap, drop, cut):
    if len({swap, drop, cut}) != 3:
        raise InputError('the swapped, dropped and cut chains must differ')
    chains = read_chains(chains_path)
    header = [line for line in chains_path.read_text().splitlines() if line.startswith('#')]
    if not netlist_path.is_file():
        raise InputError(f'{netlist_path}: no such file')
    out_dir.mkdir(parents=True, exist_ok=True)

    swap_flops(chains[swap])
    drop_flop(chains[drop])
    write_chains(chains, header, out_dir / 'scan_chains.txt')

    netlist = cut_scan_input(chains[cut], netlist_path.read_text())
    (out_dir / 'final.v').write_text(netlist)

    broken = sorted({swap, drop, cut})
    (out_dir / 'broken_chains.txt').write_text(' '.join(str(number) for number in broken) + '\n')


# COMMAND LINE
def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)

    models = commands.add_parser('models')
    models.add_argument('--kit', type=Path, nargs='+', required=True)
    models.add_argument('--own', type=Path, nargs='*', default=[])
    models.add_argument('--out-dir', type=Path, required=True)

    bench = commands.add_parser('bench')
    bench.add_argument('--chains', type=Path, required=True)
    bench.add_argument('--out-dir', type=Path, required=True)
    bench.add_argument('--extra', type=int, required=True)
    bench.add_argument('--snapshots', type=int, required=True)
    bench.add_argument('--seed', type=int, required=True)

    checker = commands.add_parser('check')
    checker.add_argument('--chains', type=Path, required=True)
    checker.add_argument('--netlist', type=Path, required=True)
    checker.add_argument('--log', type=Path, required=True)
    checker.add_argument('--extra', type=int, required=True)
    checker.add_argument('--snapshots', type=int, required=True)
    checker.add_argument('--seed', type=int, required=True)
    checker.add_argument('--simulator-status', type=int, required=True)

    bad = commands.add_parser('bad')
    bad.add_argument('--chains', type=Path, required=True)
    bad.add_argument('--netlist', type=Path, required=True)
    bad.add_argument('--out-dir', type=Path, required=True)
    bad.add_argument('--swap', type=int, required=True)
    bad.add_argument('--drop', type=int, required=True)
    bad.add_argument('--cut', type=int, required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command in ('bench', 'check') and arguments.snapshots > arguments.extra:
            raise InputError('more snapshots than extra cycles: the first would find chains not yet full')
        if arguments.command == 'models':
            write_models(arguments.kit, arguments.own, arguments.out_dir)
        elif arguments.command == 'bench':
            chains = read_chains(arguments.chains)
            write_bench(chains, arguments.out_dir, arguments.extra, arguments.snapshots, arguments.seed)
        elif arguments.command == 'bad':
            write_bad(arguments.chains, arguments.netlist, arguments.out_dir,
                      arguments.swap, arguments.drop, arguments.cut)
        else:
            if arguments.simulator_status != 0:
                print(f'simulator exit status {arguments.simulator_status}')
            chains = read_chains(arguments.chains)
            passed = check(chains, arguments.netlist, arguments.seed, arguments.extra, arguments.snapshots,
                           arguments.log)
            passed = passed and arguments.simulator_status == 0
            print('SCAN PASS' if passed else 'SCAN FAIL')
            return 0 if passed else 1
    except InputError as error:
        print(f'error: {error}')
        if arguments.command in ('bench', 'check'):
            print('SCAN FAIL')
        return 2
    return 0


if __name__ == '__main__':
    sys.exit(main())
