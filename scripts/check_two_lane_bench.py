# Two-lane bench runs against the derivative's limits

import argparse
import json
import math
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_MODELS = [
    'sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v',
    'sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v',
    'sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v',
    'sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v',
    'sg13g2_stdcell/verilog/sg13g2_udp.v',
    'sg13g2_stdcell/verilog/sg13g2_stdcell.v',
]
FIGURES = {'prb_slot_cycles': 'bench_prb_slot_cycles', 'f1_latency_cycles': 'bench_f1_latency_cycles'}
MONITOR = 'tb/result_cycles.sv'


def fail(text):
    print(f'two-lane bench: FAIL, {text}', flush=True)
    sys.exit(1)


def read_limits(path):
    with open(path, 'rb') as handle:
        limits = tomllib.load(handle)
    found = {}
    for goal in limits.get('goal', []):
        if goal.get('figure') in FIGURES.values() and 'max' in goal:
            found[goal['figure']] = goal['max']
    missing = [name for name in FIGURES.values() if name not in found]
    if missing:
        fail(f'{path} gives no maximum for {", ".join(missing)}')
    return found


def file_list(design, rtl):
    kit = os.environ.get('PDK_ROOT')
    if not kit:
        fail('PDK_ROOT is not set, so the kit models cannot be found')
    files = []
    for name in design['files']:
        if rtl and name.startswith('rtl/'):
            name = str(Path(rtl) / name[len('rtl/'):])
        files.append(name)
    files += [str(Path(kit) / 'ihp-sg13g2' / 'libs.ref' / model) for model in KIT_MODELS]
    files += design['bench']['files']
    missing = [name for name in files if not (ROOT / name).is_file()]
    if missing:
        fail(f'missing source files: {" ".join(missing)}')
    return files


def build(design, files, out, simulator, jobs):
    bench = design['bench']
    command = shlex.split(simulator) + ['--binary', '--timing', '-Wno-fatal', '-j', str(jobs), '+define+FUNCTIONAL',
                                        '--top-module', bench['top'], '-Mdir', str(out / 'obj')]
    for define in design.get('defines', []) + bench.get('defines', []):
        command.append(f'+define+{define}')
    for folder in design.get('inc', []) + bench.get('inc', []):
        command.append(f'+incdir+{folder}')
    command += files
    (out / 'build.cmd').write_text(shlex.join(command) + '\n')
    print(f'two-lane bench: building {bench["top"]} from {len(files)} files', flush=True)
    log = out / 'build.log'
    with open(log, 'w') as handle:
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    binary = out / 'obj' / f'V{bench["top"]}'
    if status != 0 or not binary.is_file():
        print(''.join(log.read_text().splitlines(keepends=True)[-20:]), end='')
        fail(f'the bench did not build (exit {status}), log {log}')
    return binary


# Run one case alone and read its verdict and figures
def run_case(binary, name, period, out, seconds):
    log = out / f'{name}.log'
    command = [str(binary), f'+case={name}', f'+period_ns={period}']
    (out / f'{name}.cmd').write_text(shlex.join(command) + '\n')
    started = time.monotonic()
    try:
        with open(log, 'w') as handle:
            status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=seconds).returncode
    except subprocess.TimeoutExpired:
        return {'problems': [f'no end within {seconds} s'], 'figures': {}, 'log': log, 'words': [], 'received': None}
    elapsed = time.monotonic() - started
    lines = log.read_text(errors='replace').splitlines()
    problems = []
    if status != 0:
        problems.append(f'exit status {status}')

    # Take the bench's own lines, which end before the simulator's report
    bench_lines = [line for line in lines if not line.startswith('- ')]
    if not bench_lines or bench_lines[-1].strip() != 'BENCH PASS':
        problems.append('last line is not BENCH PASS')
    if any('BENCH FAIL' in line for line in lines):
        problems.append('BENCH FAIL printed')
    for line in lines:
        if re.match(r'^(ERROR|%Error|\[\d+\] %Error)', line) or 'Assertion failed' in line:
            problems.append(f'error line: {line.strip()[:120]}')
            break
    ends = [line for line in lines if re.search(rf'\] case {re.escape(name)} ends: ', line)]
    if len(ends) != 1:
        problems.append(f'{len(ends)} end lines for case {name}')
    elif not re.search(r' 0 mismatches, 0 extra, .* 0 errors, PASS$', ends[0]):
        problems.append(f'case end: {ends[0].split("ends: ", 1)[1]}')
    else:
        counts = re.search(r'ends: (\d+) result words received of (\d+) expected', ends[0])
        if not counts or counts.group(1) != counts.group(2):
            problems.append('received and expected word counts differ or are unreadable')

    words = []
    for line in lines:
        if line.startswith('RESULT'):
            match = re.match(r'^RESULT (\d+) (\d+) ([0-9a-f]{16})\s*$', line)
            if not match:
                problems.append(f'unreadable monitor line: {line.strip()[:120]}')
                break
            words.append((int(match.group(1)), int(match.group(2)), int(match.group(3), 16)))

    figures = {}
    for line in lines:
        match = re.match(r'^FIGURE (\w+) (\d+)\s*$', line)
        if match and match.group(1) in FIGURES:
            if match.group(1) in figures:
                problems.append(f'figure {match.group(1)} printed twice')
            figures[match.group(1)] = int(match.group(2))
    for figure in FIGURES:
        if figure not in figures:
            problems.append(f'no FIGURE {figure} line')
    received = re.search(r'ends: (\d+) result words received', ends[0]) if len(ends) == 1 else None
    return {'problems': problems, 'figures': figures, 'log': log, 'seconds': elapsed, 'words': words,
            'received': int(received.group(1)) if received else None}


# Round a real to an integer as SystemVerilog does, half away from zero
def bench_round(value):
    half = Fraction(1, 2)
    return math.floor(value + half) if value >= 0 else -math.floor(-value + half)


# Collect the PRB gaps of format 1 words under the bench's rules
# Each gap is (cycles, PRB step, index of its later word).
def pitch_gaps(words):
    gaps = []
    slot = prb = -1
    cycle = ready_low = 0
    for number, (word_cycle, word_ready_low, word) in enumerate(words):
        if word >> 62 != 0:
            continue
        word_slot = (word >> 57) & 0x1f
        word_prb = (word >> 54) & 0x7
        if word_slot != slot or word_prb < prb:
            slot, prb, cycle, ready_low = word_slot, word_prb, word_cycle, word_ready_low
        elif word_prb > prb:
            if word_ready_low == ready_low:
                gaps.append((word_cycle - cycle, word_prb - prb, number))
            prb, cycle, ready_low = word_prb, word_cycle, word_ready_low
    return gaps


# Move the later word of the last counted gap so that the mean grows by exactly one cycle
def break_words(words):
    gaps = pitch_gaps(words)
    if not gaps:
        fail('--break found no counted gap to move')
    _, step, number = gaps[-1]
    cycle, ready_low, word = words[number]
    moved = cycle + len(gaps) * step
    print(f'two-lane bench: --break moves the word of cycle {cycle} to cycle {moved}', flush=True)
    return words[:number] + [(moved, ready_low, word)] + words[number + 1:]


# Work out the exact mean pitch and the figure the bench's formula makes of it
def exact_pitch(words):
    gaps = pitch_gaps(words)
    if not gaps:
        return None
    mean = sum((Fraction(cycles, step) for cycles, step, _ in gaps), Fraction(0)) / len(gaps)

    # Replay the bench's sum in double precision as well, which differs from the exact mean only near a tie
    total = 0.0
    for cycles, step, _ in gaps:
        total += float(cycles) / float(step)
    return {'mean': mean, 'gaps': len(gaps), 'formula': bench_round(mean + Fraction(1, 2)),
            'replay': bench_round(Fraction(total / len(gaps) + 0.5))}


def show_mean(mean):
    if mean.denominator == 1:
        return f'{mean.numerator}.0'
    return f'{float(mean):.4f} ({mean.numerator}/{mean.denominator})'


# Check the monitor against the bench and return its problems
def check_monitor(name, result):
    problems = []
    words = result['words']
    data_words = [word for word in words if word[2] >> 62 != 3]
    if result['received'] is not None and len(data_words) != result['received']:
        problems.append(f'the monitor saw {len(data_words)} result words, the bench received {result["received"]}')
    exact = exact_pitch(words)
    result['exact'] = exact
    printed = result['figures'].get('prb_slot_cycles')
    if exact is None:
        if printed is not None:
            problems.append(f'the bench printed prb_slot_cycles {printed} but the monitor counted no gap')
        print(f'two-lane bench: {name}: no counted PRB gap in {len(words)} monitored words', flush=True)
        return problems
    print(f'two-lane bench: {name}: exact prb_slot_cycles {show_mean(exact["mean"])} over {exact["gaps"]} gaps, '
          f'formula {exact["formula"]}, printed {printed}', flush=True)
    if printed is None:
        problems.append('the monitor counted gaps but the bench printed no prb_slot_cycles')
    elif printed != exact['formula']:
        if printed == exact['replay']:
            print(f'two-lane bench: {name}: printed {printed} matches the double-precision replay, '
                  f'not the exact formula {exact["formula"]}', flush=True)
        else:
            problems.append(f'printed prb_slot_cycles {printed} is not the formula\'s {exact["formula"]} '
                            f'for the exact mean {show_mean(exact["mean"])}, so the monitor measured something else')
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('cases', nargs='+')
    parser.add_argument('--design', default='design_2l.json')
    parser.add_argument('--rtl', default=None)
    parser.add_argument('--limits', default='signoff/pucch_detector_2l.limits.toml')
    parser.add_argument('--judge', default='worst_page')
    parser.add_argument('--out', default='build/two_lane_bench/design')
    parser.add_argument('--simulator', default='verilator')
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--seconds', type=int, default=300)
    parser.add_argument('--break', dest='break_monitor', action='store_true',
                        help='move one word of the judged case to show the consistency check failing')
    args = parser.parse_args()

    # Read the design, its limits and the cases
    design_path = ROOT / args.design
    if not design_path.is_file():
        fail(f'design description {args.design} is missing')
    design = json.loads(design_path.read_text())
    limits = read_limits(ROOT / args.limits)
    if args.judge not in args.cases:
        fail(f'the judged case {args.judge} is not among the cases')
    for name in args.cases:
        if not (ROOT / 'tests' / 'cases' / name / 'schedule.txt').is_file():
            fail(f'case {name} has no schedule in tests/cases')
    period = design['clocks'][0]['period_ns']
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    for stale in out.glob('*.log'):
        stale.unlink()

    # Build and run every case
    files = file_list(design, args.rtl)
    if not (ROOT / MONITOR).is_file():
        fail(f'missing source file: {MONITOR}')
    files.insert(len(files) - len(design['bench']['files']), MONITOR)
    binary = build(design, files, out, args.simulator, args.jobs)
    results = {}
    for name in args.cases:
        print(f'two-lane bench: running {name}', flush=True)
        result = run_case(binary, name, period, out, args.seconds)
        results[name] = result
        shown = ', '.join(f'{key} {value}' for key, value in result['figures'].items()) or 'no figures'
        verdict = 'bench PASS' if not result['problems'] else 'bench FAIL (' + '; '.join(result['problems']) + ')'
        print(f'two-lane bench: {name}: {verdict}, {shown}, log {result["log"].relative_to(ROOT)}', flush=True)
        if args.break_monitor and name == args.judge:
            result['words'] = break_words(result['words'])
        monitor_problems = check_monitor(name, result)
        for text in monitor_problems:
            print(f'two-lane bench: {name}: monitor FAIL, {text}', flush=True)
        result['problems'] += monitor_problems

    # Hold the judged case's figures to the limits
    failures = [name for name, result in results.items() if result['problems']]
    judged = results[args.judge]['figures']
    for figure, limit_name in FIGURES.items():
        limit = limits[limit_name]
        if figure not in judged:
            failures.append(f'{args.judge} {figure} missing')
            continue
        value = judged[figure]
        shown = str(value)

        # Judge the pitch on its exact mean, because the bench's formula adds a half before it rounds
        exact = results[args.judge].get('exact')
        if figure == 'prb_slot_cycles':
            if exact is None:
                failures.append(f'{args.judge} has no exact {figure}')
                continue
            shown = show_mean(exact['mean'])
            value = exact['mean']
        state = 'within' if value <= limit else 'above'
        print(f'two-lane bench: {args.judge}: {figure} {shown} {state} the limit of {limit}', flush=True)
        if value > limit:
            failures.append(f'{args.judge} {figure} {shown} above {limit}')
        elif figure == 'prb_slot_cycles' and judged[figure] > limit:
            print(f'two-lane bench: {args.judge}: the printed {figure} {judged[figure]} exceeds the limit of {limit} '
                  f'only through the bench\'s rounding', flush=True)

    summary = {'design': args.design, 'rtl': args.rtl, 'break': args.break_monitor, 'cases': {name: {
        'problems': result['problems'], 'figures': result['figures'],
        'exact_prb_slot_cycles': str(result['exact']['mean']) if result.get('exact') else None,
        'counted_gaps': result['exact']['gaps'] if result.get('exact') else 0} for name, result in results.items()},
        'failures': failures}
    (out / 'summary.json').write_text(json.dumps(summary, indent=2) + '\n')
    if failures:
        fail('; '.join(failures))
    print(f'two-lane bench: PASS, {len(results)} cases pass and {args.judge} meets both limits', flush=True)


if __name__ == '__main__':
    main()
