import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

import klayout.db as db

FILL_LAYERS = {'Metal1': 8, 'Metal2': 10, 'Metal3': 30, 'Metal4': 50, 'Metal5': 67}
FILL_DATATYPE = 22
MODES = ['func', 'bist', 'shift', 'capture']
CHECKS = [('slow', 'max'), ('slow', 'min'), ('fast', 'min')]
STATES = ['without', 'with']
# Sign-off's slow and fast parasitics are its one extraction with the
# capacitance unit scaled, so ours are scaled alike
CAPACITANCE_UNIT = {'slow': '1.12', 'fast': '0.88'}
# The fill keeps this far from every wire
FILL_SPACE_UM = 0.45
SCRIPTS = os.path.dirname(os.path.abspath(__file__))


class Failure(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise Failure(f'missing input {path}')
    return path


def need_setting(name):
    value = os.environ.get(name, '').split()
    if not value:
        raise Failure(f'{name} is not set')
    return value


# FILL SHAPES
def read_fill(gds, shapes_file):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    if layout.dbu != 0.001:
        raise Failure(f'{gds} has a database unit of {layout.dbu} um, not 0.001')
    counts = {}
    with open(shapes_file, 'w') as stream:
        for name, number in FILL_LAYERS.items():
            index = layout.find_layer(number, FILL_DATATYPE)
            counts[name] = 0
            if index is None:
                continue
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                shape = shapes.shape()
                if not shape.is_box():
                    raise Failure(f'a fill shape on {name} is not a box: {shape}')
                box = shape.bbox().transformed(shapes.trans())
                stream.write(f'{name} {box.left} {box.bottom} {box.right} {box.top}\n')
                counts[name] += 1
                shapes.next()
    empty = [name for name, count in counts.items() if count == 0]
    if empty:
        raise Failure(f'{gds} has no fill on {", ".join(empty)}')
    box = top.bbox()
    return counts, (box.left, box.bottom, box.right, box.top)


# TOOL SESSIONS
def run_session(command, script, environment, log, timeout):
    started = time.time()
    try:
        with open(log, 'w') as stream:
            result = subprocess.run(command + ['-no_splash', '-no_init', '-threads', '1', '-exit', script],
                                    env=environment, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f'{log}: no end after {timeout} s')
    with open(log) as stream:
        text = stream.read()
    if result.returncode != 0 or 'fill_coupling finished' not in text:
        errors = [line for line in text.splitlines() if line.startswith(('Error', '[ERROR'))]
        raise Failure(f'{log}: exit {result.returncode}, {errors[-1] if errors else "did not finish"}')
    return text, time.time() - started


def figure(text, pattern, log):
    found = re.search(pattern, text, re.MULTILINE)
    if not found:
        raise Failure(f'{log}: no line matching {pattern}')
    return found.groups()


def scale_spef(source, target, unit):
    with open(source) as reader, open(target, 'w') as writer:
        header = True
        seen = False
        for line in reader:
            if header and line.startswith('*C_UNIT'):
                if line.split()[1:] != ['1', 'PF']:
                    raise Failure(f'{source}: unexpected {line.strip()}')
                line = f'*C_UNIT {unit} PF\n'
                seen = True
            if line.startswith('*NAME_MAP'):
                header = False
                writer.write(line)
                shutil.copyfileobj(reader, writer)
                break
            writer.write(line)
    if not seen:
        raise Failure(f'{source}: no *C_UNIT line in the header')


def net_capacitance(spef):
    totals = {}
    with open(spef) as stream:
        for line in stream:
            if line.startswith('*D_NET'):
                fields = line.split()
                if len(fields) != 3:
                    raise Failure(f'{spef}: unparsed line {line.strip()}')
                totals[fields[1]] = float(fields[2])
    if not totals:
        raise Failure(f'{spef} holds no net')
    return totals


def read_endpoints(path):
    slacks = {'max': {}, 'min': {}}
    with open(path) as stream:
        for line in stream:
            fields = line.split(' ', 2)
            if len(fields) != 3 or fields[0] not in slacks:
                raise Failure(f'{path}: unparsed line {line.strip()}')
            pin = fields[2].strip()
            try:
                slack = float(fields[1])
            except ValueError:
                raise Failure(f'{path}: unparsed line {line.strip()}')
            side = slacks[fields[0]]
            side[pin] = min(slack, side.get(pin, slack))
    return slacks


# LATERAL WORST CASE
# Each side of a wire gains, per um, what the rules give for a neighbour at
# the fill's space over what they give for no neighbour, in the context table
# where that difference is largest. On Metal2 to Metal5 the rows next to the
# space are at 0.42 and 0.525 um, so the row at or below it is taken, which
# gives more.
def side_increments(rules):
    lines = open(rules).read().splitlines()
    increments = {}
    number = 0
    while number < len(lines):
        header = re.match(r'^Metal (\d+) (OVER|UNDER|OVERUNDER)( \d+)+$', lines[number])
        if header and number + 1 < len(lines) and lines[number + 1].startswith('DIST count'):
            rows = []
            number += 2
            while lines[number] != 'END DIST':
                values = [float(value) for value in lines[number].split()]
                if len(values) != 4:
                    raise Failure(f'{rules}: unparsed row {lines[number]}')
                rows.append(values)
                number += 1
            near = [row for row in rows if row[0] <= FILL_SPACE_UM + 1e-9]
            if near:
                layer = f'Metal{header.group(1)}'
                increment = (near[-1][1] + near[-1][2]) - (rows[-1][1] + rows[-1][2])
                increments[layer] = max(increment, increments.get(layer, 0.0))
        number += 1
    missing = [layer for layer in FILL_LAYERS if layer not in increments]
    if missing:
        raise Failure(f'{rules}: no table at {FILL_SPACE_UM} um for {", ".join(missing)}')
    return increments


def route_lengths(def_file, wanted):
    lengths = {}
    inside = False
    current = None
    with open(def_file) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith('NETS ')
                continue
            if line.startswith('END NETS'):
                break
            tokens = line.replace('(', ' ( ').replace(')', ' ) ').replace(';', ' ; ').split()
            if tokens and tokens[0] == '-':
                name = tokens[1].replace('\\', '')
                current = lengths.setdefault(name, {}) if name in wanted else None
                layer = previous = None
                tokens = tokens[2:]
            if current is None:
                continue
            position = 0
            while position < len(tokens):
                token = tokens[position]
                if token in ('ROUTED', 'FIXED', 'COVER', 'NEW'):
                    layer = tokens[position + 1]
                    previous = None
                    position += 2
                elif token in ('RECT', 'VIRTUAL'):
                    position = tokens.index(')', position) + 1
                elif token == '(' and layer is not None:
                    end = tokens.index(')', position)
                    point = tokens[position + 1:end]
                    x = previous[0] if point[0] == '*' else int(point[0])
                    y = previous[1] if point[1] == '*' else int(point[1])
                    if previous is not None and layer in FILL_LAYERS:
                        current[layer] = current.get(layer, 0) + abs(x - previous[0]) + abs(y - previous[1])
                    previous = (x, y)
                    position = end + 1
                else:
                    position += 1
    return lengths


# A net that the DEF lacks, such as a port's net to its pad, must lack
# parasitics too
def load_spef(source, target, extra, unrouted):
    names = {}
    annotated = set()
    in_map = False
    loaded = set()
    net = None
    with open(source) as reader, open(target, 'w') as writer:
        for line in reader:
            if net is not None:
                section.append(line)
                if line.startswith('*END'):
                    writer.write(''.join(add_ground(section, extra[net], net)))
                    loaded.add(net)
                    net = None
                continue
            if line.startswith('*NAME_MAP'):
                in_map = True
            elif in_map and line.startswith('*') and not line[1].isdigit():
                in_map = False
            elif in_map:
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1].replace('\\', '')
            if line.startswith('*D_NET'):
                name = names.get(line.split()[1])
                annotated.add(name)
                if name in extra:
                    net = name
                    section = [line]
                    continue
            writer.write(line)
    missing = extra.keys() - loaded
    if missing:
        raise Failure(f'{source}: no net {sorted(missing)[0]} and {len(missing) - 1} more')
    wired = unrouted & annotated
    if wired:
        raise Failure(f'{source} has parasitics of {sorted(wired)[0]}, which the DEF does not route')


# The extra capacitance goes onto the net's nodes in proportion to their
# ground capacitance
def add_ground(section, extra, net):
    ground = [index for index, line in enumerate(section) if len(line.split()) == 3 and line.split()[0].isdigit()]
    total = sum(float(section[index].split()[2]) for index in ground)
    if total <= 0:
        raise Failure(f'net {net} has no ground capacitance to add to')
    for index in ground:
        number, node, value = section[index].split()
        section[index] = f'{number} {node} {float(value) * (1 + extra / total):.6g}\n'
    fields = section[0].split()
    section[0] = f'{fields[0]} {fields[1]} {float(fields[2]) + extra:.6g}\n'
    return section


# COMPARISON
def worst_change(without, with_fill, count, source):
    worst = sorted(without, key=without.get)[:count] + sorted(with_fill, key=with_fill.get)[:count]
    changes = []
    for pin in set(worst):
        if pin not in without or pin not in with_fill:
            raise Failure(f'{source}: endpoint {pin} is timed in one run only')
        changes.append(with_fill[pin] - without[pin])
    return min(changes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--results', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--design', default='drs_chip')
    parser.add_argument('--openroad', default='openroad')
    parser.add_argument('--threads', type=int, default=3)
    parser.add_argument('--paths', type=int, default=100)
    parser.add_argument('--timeout', type=int, default=3600)
    arguments = parser.parse_args()
    started = time.time()

    # INPUTS
    database = need_file(os.path.join(arguments.results, 'final.odb'))
    gds = need_file(os.path.join(arguments.results, 'final.gds'))
    definition = need_file(os.path.join(arguments.results, 'final.def'))
    need_file(need_setting('RCX_RULES')[0])
    for corner in CAPACITANCE_UNIT:
        for library in need_setting(f'{corner.upper()}_LIB_FILES'):
            need_file(library)
    for mode in MODES:
        need_file(f'constraints/{arguments.design}_{mode}.sdc')
    command = arguments.openroad.split()
    if shutil.which(command[0]) is None:
        raise Failure(f'no command {command[0]}')
    out = arguments.out
    logs = os.path.join(out, 'logs')
    os.makedirs(logs, exist_ok=True)

    shapes = os.path.join(out, 'fill_shapes.txt')
    counts, gds_box = read_fill(gds, shapes)
    print(f'fill_coupling: {sum(counts.values())} fill shapes in {gds}: '
          + ', '.join(f'{name} {count}' for name, count in counts.items()), flush=True)

    environment = dict(os.environ, DESIGN_NAME=arguments.design, FILL_COUPLING_DB=database)
    threads = max(1, arguments.threads)
    seconds = {}

    # EXTRACTION
    def extract(state):
        spef = os.path.join(out, f'{state}_fill.spef')
        log = os.path.join(logs, f'extract_{state}_fill.log')
        session = dict(environment, FILL_COUPLING_SPEF=spef,
                       FILL_COUPLING_SHAPES=shapes if state == 'with' else '')
        text, elapsed = run_session(command, os.path.join(SCRIPTS, 'fill_coupling_extract.tcl'), session, log, arguments.timeout)
        die = tuple(int(value) for value in figure(text, r'^fill_coupling die (-?\d+) (-?\d+) (-?\d+) (-?\d+)$', log))
        if die != gds_box:
            raise Failure(f'the database die {die} and the GDS extent {gds_box} differ')
        if state == 'with':
            inserted = int(figure(text, r'^fill_coupling inserted (\d+)$', log)[0])
            if inserted != sum(counts.values()):
                raise Failure(f'{log}: {inserted} of {sum(counts.values())} fill shapes inserted')
        figure(text, r'^\[INFO RCX-0045\] Extract (\d+) nets', log)
        seconds[f'extraction {state} fill'] = elapsed
        return spef

    with concurrent.futures.ThreadPoolExecutor(min(threads, 2)) as pool:
        raw = dict(zip(STATES, pool.map(extract, STATES)))

    # Nets' total capacitance, couplings included, at nominal
    nominal = {state: net_capacitance(raw[state]) for state in STATES}
    if nominal['without'].keys() != nominal['with'].keys():
        raise Failure('the two extractions hold different nets')
    increases = sorted((nominal['with'][net] - nominal['without'][net]) / nominal['without'][net]
                       for net in nominal['without'] if nominal['without'][net] > 0)
    total = {state: sum(nominal[state].values()) for state in STATES}
    capacitance = (f'fill_coupling: net capacitance {total["without"]:.1f} pF without fill, {total["with"]:.1f} pF with '
                   f'({100 * (total["with"] / total["without"] - 1):+.1f}%); per net median '
                   f'{100 * increases[len(increases) // 2]:+.1f}%, 99th percentile '
                   f'{100 * increases[int(0.99 * (len(increases) - 1))]:+.1f}%, largest {100 * increases[-1]:+.1f}%')
    print(capacitance, flush=True)

    for state in STATES:
        for corner, unit in CAPACITANCE_UNIT.items():
            scale_spef(raw[state], os.path.join(out, f'{state}_fill_{corner}.spef'), unit)

    # TIMING
    endpoint_dir = os.path.join(out, 'endpoints')
    os.makedirs(endpoint_dir, exist_ok=True)

    def timing(job):
        mode, corner, state = job
        name = f'{mode}_{corner}_{state}'
        log = os.path.join(logs, f'timing_{name}.log')
        endpoints = os.path.join(endpoint_dir, f'{name}.txt')
        path_nets = os.path.join(endpoint_dir, f'{name}_path_nets.txt') if (corner, state) == ('slow', 'without_fill') else ''
        session = dict(environment, FILL_COUPLING_MODE=mode, FILL_COUPLING_CORNER=corner,
                       FILL_COUPLING_SPEF=os.path.join(out, f'{state}_{corner}.spef'),
                       FILL_COUPLING_ENDPOINTS=endpoints, FILL_COUPLING_PATH_NETS=path_nets,
                       FILL_COUPLING_PATHS=str(arguments.paths))
        text, elapsed = run_session(command, os.path.join(SCRIPTS, 'fill_coupling_timing.tcl'), session, log, arguments.timeout)
        worst = {side: float(figure(text, rf'^fill_coupling worst {side} (\S+)$', log)[0]) for side in ('max', 'min')}
        unannotated = int(figure(text, r'^fill_coupling unannotated (\d+)$', log)[0])
        nets = set()
        if path_nets:
            expected = int(figure(text, r'^fill_coupling path nets (\d+)$', log)[0])
            with open(path_nets) as stream:
                nets = {line.strip() for line in stream if line.strip()}
            if len(nets) != expected or not nets:
                raise Failure(f'{path_nets}: {len(nets)} nets where the log names {expected}')
        seconds[f'timing {name}'] = elapsed
        return job, (worst, unannotated, read_endpoints(endpoints), nets)

    # The first failure cancels the sessions that have not started
    def run_timing(jobs):
        with concurrent.futures.ThreadPoolExecutor(threads) as pool:
            futures = [pool.submit(timing, job) for job in jobs]
            try:
                for future in concurrent.futures.as_completed(futures):
                    job, result = future.result()
                    results[job] = result
                    print(f'fill_coupling: timed {job[0]} at {job[1]} {job[2].replace("_", " ")}', flush=True)
            except BaseException:
                pool.shutdown(cancel_futures=True)
                raise

    results = {}
    run_timing([(mode, corner, f'{state}_fill') for mode in MODES for corner in CAPACITANCE_UNIT for state in STATES])

    # LATERAL WORST CASE ON THE WORST SETUP PATHS
    # Every data net of the worst setup paths of any mode at slow gets fill at
    # the keep-away on both sides of every wire, as ground capacitance.
    path_nets = set().union(*(results[(mode, 'slow', 'without_fill')][3] for mode in MODES))
    increments = side_increments(need_setting('RCX_RULES')[0])
    with open(definition) as stream:
        units = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', stream.read(4096), re.MULTILINE)
    if not units:
        raise Failure(f'{definition}: no UNITS line in its header')
    lengths = route_lengths(definition, path_nets)
    extra = {net: 2 * sum(length / int(units.group(1)) * increments[layer] for layer, length in layers.items())
             for net, layers in lengths.items()}
    extra = {net: value for net, value in extra.items() if value > 0}
    load_spef(os.path.join(out, 'without_fill_slow.spef'), os.path.join(out, 'lateral_worst_slow.spef'), extra,
              path_nets - lengths.keys())
    lateral = (f'fill_coupling: lateral worst case on {len(extra)} data nets of the {arguments.paths} worst setup paths '
               f'of each mode, {1000 * sum(extra.values()):.0f} fF in all; per um and side '
               + ', '.join(f'{layer} {1e6 * increments[layer]:.1f} aF' for layer in FILL_LAYERS))
    print(lateral, flush=True)
    run_timing([(mode, 'slow', 'lateral_worst') for mode in MODES])

    # TABLE
    header = (f'{"mode":8} {"corner":6} {"check":5} {"without":>8} {"with":>8} {"change":>7} {f"loss, {arguments.paths} worst":>15} '
              f'{"lateral":>8} {"change":>7} {f"loss, {arguments.paths} worst":>15}')
    rows = [header]
    for mode in MODES:
        for corner, side in CHECKS:
            without, unannotated_without, endpoints_without, _ = results[(mode, corner, 'without_fill')]
            with_fill, unannotated_with, endpoints_with, _ = results[(mode, corner, 'with_fill')]
            if unannotated_without != unannotated_with:
                raise Failure(f'{mode} {corner}: {unannotated_without} unannotated drivers without fill, {unannotated_with} with')
            loss = worst_change(endpoints_without[side], endpoints_with[side], arguments.paths, f'{mode} {corner}')
            check = 'setup' if side == 'max' else 'hold'
            row = (f'{mode:8} {corner:6} {check:5} {without[side]:+8.3f} {with_fill[side]:+8.3f} '
                   f'{with_fill[side] - without[side]:+7.3f} {loss:+15.3f}')
            if (corner, side) == ('slow', 'max'):
                bound, _, endpoints_bound, _ = results[(mode, corner, 'lateral_worst')]
                loss = worst_change(endpoints_without[side], endpoints_bound[side], arguments.paths, f'{mode} {corner}')
                row += f' {bound[side]:+8.3f} {bound[side] - without[side]:+7.3f} {loss:+15.3f}'
            else:
                row += f' {"-":>8} {"-":>7} {"-":>15}'
            rows.append(row)
    runs = [f'{name}: {elapsed:.0f} s' for name, elapsed in sorted(seconds.items())]
    summary = '\n'.join([capacitance, lateral] + rows + runs + [f'fill_coupling: all done in {time.time() - started:.0f} s'])
    with open(os.path.join(out, 'fill_coupling.txt'), 'w') as stream:
        stream.write(summary + '\n')
    print('\n'.join(rows))
    print(f'fill_coupling: worst slack in ns without fill, with the GDS fill extracted, and with the lateral worst case; '
          f'a loss is the largest drop among the {arguments.paths} worst endpoints; all done in {time.time() - started:.0f} s')

if __name__ == '__main__':
    try:
        main()
    except Failure as failure:
        print(f'fill_coupling: FAIL: {failure}', file=sys.stderr)
        sys.exit(1)
