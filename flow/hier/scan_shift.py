import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import scan_shift as flat  # noqa: E402
from scan_shift import InputError  # noqa: E402

SEGMENTS = 4
DIVIDER = '/'


# CHAIN FILES
# The engine's file lists its four segments, each from scan_in[s] to
# scan_out[s] with no gate. The top's file lists each chain's own flops,
# lockups and gate, and may name the segment that starts it in a line of
# kind segment (instance, clock, segment number and length). Without one,
# chain c starts with segment c mod 4 of the engine c / 4, as the RTL wires
# them.
def read_lines(path):
    if not path.is_file():
        raise InputError(f'{path}: no such file')
    rows = []
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith('#'):
            continue
        fields = line.split('\t')
        if len(fields) < 3 or not fields[0].isdigit():
            raise InputError(f'{path}:{line_number}: expected chain, kind and name')
        rows.append((f'{path}:{line_number}', int(fields[0]), fields))
    return rows


def read_segments(path):
    segments = {}
    for where, number, fields in read_lines(path):
        if fields[1] == 'flop':
            if len(fields) != 7:
                raise InputError(f'{where}: a flop needs 7 columns')
            segments.setdefault(number, []).append({'name': fields[2], 'clock': fields[3]})
        elif fields[1] not in ('in', 'out'):
            raise InputError(f'{where}: a segment holds flops only, found {fields[1]!r}')
    if sorted(segments) != list(range(SEGMENTS)):
        raise InputError(f'{path}: segments {sorted(segments)}, expected 0 to {SEGMENTS - 1}')
    return segments


def read_top_chains(path):
    chains = {}
    for where, number, fields in read_lines(path):
        chain = chains.setdefault(number, {'elements': [], 'gate': None, 'segment': None})
        kind = fields[1]
        if kind == 'flop':
            if len(fields) != 7:
                raise InputError(f'{where}: a flop needs 7 columns')
            chain['elements'].append({'kind': 'flop', 'name': fields[2], 'clock': fields[3]})
        elif kind == 'lockup':
            chain['elements'].append({'kind': 'lockup', 'name': fields[2], 'clock': fields[3]})
        elif kind == 'gate':
            chain['gate'] = fields[2]
        elif kind == 'segment':
            if len(fields) < 5 or not fields[4].isdigit():
                raise InputError(f'{where}: a segment line names the instance, its clock and the segment number')
            chain['segment'] = (flat.netlist_name(fields[2]), int(fields[4]))
        elif kind not in ('in', 'out'):
            raise InputError(f'{where}: unknown kind {kind!r}')
    if sorted(chains) != list(range(flat.SCAN_PORTS)):
        raise InputError(f'{path}: chains {sorted(chains)}, expected 0 to {flat.SCAN_PORTS - 1}')
    return chains


def engine_instances(netlist, module):
    names = sorted((name for name, cell in flat.read_instances(netlist).items() if cell == module),
                   key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', name)])
    return [flat.netlist_name(name) for name in names]


# MERGE
# Every SDFH passes its SI on inverted through QN and nothing else on a
# chain inverts, so a flop's columns follow from its place in the chain.
def merge(top_path, engine_path, top_netlist, module, engines_expected, out_path):
    top = read_top_chains(top_path)
    engines = engine_instances(top_netlist, module) if engines_expected else []
    if len(engines) != engines_expected:
        raise InputError(f'{len(engines)} instances of {module} in {top_netlist}, expected {engines_expected}')
    segments = read_segments(engine_path) if engines else {}

    lines = ['# Scan chains of both levels, each engine segment followed by the top\'s own elements.']
    for number in range(flat.SCAN_PORTS):
        chain = top[number]
        elements = []
        if engines:
            expected = (engines[number // SEGMENTS], number % SEGMENTS)
            if chain['segment'] is not None and chain['segment'] != expected:
                raise InputError(f'chain {number} starts with {chain["segment"]}, expected {expected}')
            instance, segment = expected
            for flop in segments[segment]:
                elements.append({'kind': 'flop', 'name': f'{instance}{DIVIDER}{flat.netlist_name(flop["name"])}',
                                 'clock': flop['clock']})
        elements += chain['elements']
        if chain['gate'] is None:
            raise InputError(f'{top_path}: chain {number} has no gate')

        flops = sum(1 for element in elements if element['kind'] == 'flop')
        position = 0
        lines.append(f'{number}\tin\tscan_in[{number}]')
        for element in elements:
            if element['kind'] == 'flop':
                lines.append('\t'.join(str(field) for field in (
                    number, 'flop', element['name'], element['clock'], position, position % 2,
                    (flops - position) % 2)))
                position += 1
            else:
                lines.append(f"{number}\tlockup\t{element['name']}\t{element['clock']}")
        lines.append(f"{number}\tgate\t{chain['gate']}")
        lines.append(f'{number}\tout\tscan_out[{number}]')
    out_path.parent.mkdir(parents=True, exist_ok=True)
    out_path.write_text('\n'.join(lines) + '\n')
    print(f'{out_path}: {flat.SCAN_PORTS} chains through {len(engines)} engines')


# BENCH
# A name inside an engine is reached through the engine instance, each part
# an escaped identifier.
def reference(name):
    return '.'.join(flat.escaped(part) for part in flat.netlist_name(name).split(DIVIDER))


def write_bench(chains, out_dir, extra, snapshots, seed):
    flat.write_bench(chains, out_dir, extra, snapshots, seed)
    lines = ['task automatic print_states(input int edge_number);']
    for chain in chains:
        pins = [f"dut.{reference(element['name'])}.{'QN' if element['kind'] == 'flop' else 'Q'}"
                for element in chain.elements]
        lines.append(f'  $display("SCAN_STATE %0d {chain.number} %b", edge_number, {{')
        lines.append(',\n'.join(f'    {pin}' for pin in pins))
        lines.append('  });')
    lines.append('endtask')
    (out_dir / 'scan_shift_states.svh').write_text('\n'.join(lines) + '\n')


# CHECK
def netlist_instances(top_netlist, engine_netlist, engines):
    instances = {flat.netlist_name(name): cell for name, cell in flat.read_instances(top_netlist).items()}
    if engines:
        inner = flat.read_instances(engine_netlist)
        for engine in engines:
            for name, cell in inner.items():
                instances[f'{engine}{DIVIDER}{flat.netlist_name(name)}'] = cell
    return instances


def check(chains, instances, seed, extra, snapshots, log):
    cycles = flat.shift_cycles(chains, extra)
    edges = range(cycles - snapshots, cycles)
    sent = flat.pattern_bits(chains, cycles, seed)
    outputs, states = flat.read_log(log, cycles)
    element_faults, unlisted = flat.netlist_faults(chains, instances)

    failed = []
    for chain in chains:
        summary, faults = flat.check_chain(chain, sent[chain.number], outputs, states, cycles, edges)
        faults += [fault for number, fault in element_faults if number == chain.number]
        if faults:
            failed.append(chain.number)
            print(f'{summary}  FAIL: ' + '; '.join(faults))
        else:
            print(f'{summary}  pass')

    flops = sum(len(chain.flops()) for chain in chains)
    lengths = [len(chain.flops()) for chain in chains]
    print(f'scan flops: {flops} on chains of {min(lengths)} to {max(lengths)}, {len(unlisted)} more in the netlists')
    for name in unlisted[:10]:
        print(f'  not on a chain: {name}')
    return not failed and not unlisted


# BAD INPUTS
# Two flops swapped and one dropped in the chain file, and the scan input
# of the last flop of a third chain cut in a copy of the top's netlist.
def cut_last_top_flop(chain, text):
    top_flops = [flop for flop in chain.flops() if DIVIDER not in flat.netlist_name(flop['name'])]
    if not top_flops:
        raise InputError(f'chain {chain.number} has no flop of the top')
    name = flat.netlist_name(top_flops[-1]['name'])
    start = text.find(flat.escaped(name) + ' (')
    if start < 0:
        raise InputError(f'{name} not found in the top netlist')
    end = text.index(');', start)
    instance, count = re.subn(r'\.SI\([^)]*\)', '.SI()', text[start:end])
    if count != 1:
        raise InputError(f'{name}: expected one SI connection')
    return text[:start] + instance + text[end:]


def write_bad(chains_path, top_netlist, out_dir, swap, drop, cut):
    if len({swap, drop, cut}) != 3:
        raise InputError('the swapped, dropped and cut chains must differ')
    chains = flat.read_chains(chains_path)
    header = [line for line in chains_path.read_text().splitlines() if line.startswith('#')]
    out_dir.mkdir(parents=True, exist_ok=True)

    flat.swap_flops(chains[swap])
    flat.drop_flop(chains[drop])
    flat.write_chains(chains, header, out_dir / 'scan_chains.txt')
    (out_dir / 'final.v').write_text(cut_last_top_flop(chains[cut], top_netlist.read_text()))
    (out_dir / 'broken_chains.txt').write_text(' '.join(str(number) for number in sorted({swap, drop, cut})) + '\n')


# COMMAND LINE
def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)

    merger = commands.add_parser('merge')
    merger.add_argument('--top-chains', type=Path, required=True)
    merger.add_argument('--engine-chains', type=Path)
    merger.add_argument('--top-netlist', type=Path, required=True)
    merger.add_argument('--engine-module', default='engine')
    merger.add_argument('--engines', type=int, required=True)
    merger.add_argument('--out', type=Path, required=True)

    bench = commands.add_parser('bench')
    bench.add_argument('--chains', type=Path, required=True)
    bench.add_argument('--out-dir', type=Path, required=True)
    bench.add_argument('--extra', type=int, required=True)
    bench.add_argument('--snapshots', type=int, required=True)
    bench.add_argument('--seed', type=int, required=True)

    checker = commands.add_parser('check')
    checker.add_argument('--chains', type=Path, required=True)
    checker.add_argument('--top-netlist', type=Path, required=True)
    checker.add_argument('--engine-netlist', type=Path)
    checker.add_argument('--engine-module', default='engine')
    checker.add_argument('--engines', type=int, required=True)
    checker.add_argument('--log', type=Path, required=True)
    checker.add_argument('--extra', type=int, required=True)
    checker.add_argument('--snapshots', type=int, required=True)
    checker.add_argument('--seed', type=int, required=True)
    checker.add_argument('--simulator-status', type=int, required=True)

    bad = commands.add_parser('bad')
    bad.add_argument('--chains', type=Path, required=True)
    bad.add_argument('--top-netlist', type=Path, required=True)
    bad.add_argument('--out-dir', type=Path, required=True)
    bad.add_argument('--swap', type=int, required=True)
    bad.add_argument('--drop', type=int, required=True)
    bad.add_argument('--cut', type=int, required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command in ('bench', 'check') and arguments.snapshots > arguments.extra:
            raise InputError('more snapshots than extra cycles: the first would find chains not yet full')
        if arguments.command == 'merge':
            if arguments.engines and arguments.engine_chains is None:
                raise InputError('engines given without the engine\'s chain file')
            merge(arguments.top_chains, arguments.engine_chains, arguments.top_netlist, arguments.engine_module,
                  arguments.engines, arguments.out)
        elif arguments.command == 'bench':
            chains = flat.read_chains(arguments.chains)
            write_bench(chains, arguments.out_dir, arguments.extra, arguments.snapshots, arguments.seed)
        elif arguments.command == 'bad':
            write_bad(arguments.chains, arguments.top_netlist, arguments.out_dir,
                      arguments.swap, arguments.drop, arguments.cut)
        else:
            if arguments.simulator_status != 0:
                print(f'simulator exit status {arguments.simulator_status}')
            chains = flat.read_chains(arguments.chains)
            engines = engine_instances(arguments.top_netlist, arguments.engine_module) if arguments.engines else []
            if len(engines) != arguments.engines:
                raise InputError(f'{len(engines)} engines in {arguments.top_netlist}, expected {arguments.engines}')
            instances = netlist_instances(arguments.top_netlist, arguments.engine_netlist, engines)
            passed = check(chains, instances, arguments.seed, arguments.extra, arguments.snapshots, arguments.log)
            passed = passed and arguments.simulator_status == 0
            print('SCAN PASS' if passed else 'SCAN FAIL')
            return 0 if passed else 1
    except InputError as error:
        print(f'error: {error}')
        if arguments.command in ('bench', 'check', 'merge'):
            print('SCAN FAIL')
        return 2
    return 0


if __name__ == '__main__':
    sys.exit(main())
