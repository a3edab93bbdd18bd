# Two-lane bench runs against the derivative's limits

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib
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
        return {'problems': [f'no end within {seconds} s'], 'figures': {}, 'log': log}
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
    return {'problems': problems, 'figures': figures, 'log': log, 'seconds': elapsed}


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
    binary = build(design, files, out, args.simulator, args.jobs)
    results = {}
    for name in args.cases:
        print(f'two-lane bench: running {name}', flush=True)
        result = run_case(binary, name, period, out, args.seconds)
        results[name] = result
        shown = ', '.join(f'{key} {value}' for key, value in result['figures'].items()) or 'no figures'
        verdict = 'bench PASS' if not result['problems'] else 'bench FAIL (' + '; '.join(result['problems']) + ')'
        print(f'two-lane bench: {name}: {verdict}, {shown}, log {result["log"].relative_to(ROOT)}', flush=True)

    # Hold the judged case's figures to the limits
    failures = [name for name, result in results.items() if result['problems']]
    judged = results[args.judge]['figures']
    for figure, limit_name in FIGURES.items():
        limit = limits[limit_name]
        if figure not in judged:
            failures.append(f'{args.judge} {figure} missing')
            continue
        value = judged[figure]
        state = 'within' if value <= limit else 'above'
        print(f'two-lane bench: {args.judge}: {figure} {value} {state} the limit of {limit}', flush=True)
        if value > limit:
            failures.append(f'{args.judge} {figure} {value} above {limit}')

    summary = {'design': args.design, 'rtl': args.rtl, 'cases': {name: {
        'problems': result['problems'], 'figures': result['figures']} for name, result in results.items()},
        'failures': failures}
    (out / 'summary.json').write_text(json.dumps(summary, indent=2) + '\n')
    if failures:
        fail('; '.join(failures))
    print(f'two-lane bench: PASS, {len(results)} cases pass and {args.judge} meets both limits', flush=True)


if __name__ == '__main__':
    main()
