# Two-lane trace of a bench run

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_two_lane_bench as bench  # noqa: E402

ROOT = bench.ROOT
MONITOR = 'tb/trace_2l.sv'


def fail(text):
    print(f'two-lane trace: FAIL, {text}', flush=True)
    sys.exit(1)


# Read the trace lines of a log into events
def read_events(log):
    events = []
    totals = None
    for line in log.read_text(errors='replace').splitlines():
        if line.startswith('TRACE totals'):
            totals = line
        elif line.startswith('TRACE '):
            fields = line.split()
            try:
                events.append((int(fields[1]), fields[2], fields[3:]))
            except (IndexError, ValueError):
                fail(f'unreadable trace line: {line}')
    if not events or totals is None:
        fail(f'no trace lines in {log}')
    return events, totals


# Split the tail of each slot into its parts
def slot_tails(events):
    ends = [(cycle, int(fields[1])) for cycle, kind, fields in events if kind == 'slot_done']
    tails = []
    for number, (start, slot) in enumerate(ends):
        stop = ends[number + 1][0] if number + 1 < len(ends) else None
        window = [event for event in events if event[0] >= start and (stop is None or event[0] < stop)]
        jobs = [cycle for cycle, kind, fields in window if kind == 'job' and fields[1] == '0']
        drains = [cycle for cycle, kind, fields in window if kind == 'drain_done']
        pushes = [(cycle, int(fields[5])) for cycle, kind, fields in window
                  if kind == 'push' and fields[1] == '0' and int(fields[3]) == slot]
        outputs = [cycle for cycle, kind, fields in window
                   if kind == 'output' and fields[1] == '0' and int(fields[3]) == slot]
        if not jobs or not pushes or not outputs:
            continue
        last_prb = max(prb for _, prb in pushes)
        last_pushes = [cycle for cycle, prb in pushes if prb == last_prb]
        gaps = [later - earlier for earlier, later in zip(jobs, jobs[1:])]
        tails.append({
            'slot': slot,
            'prb': last_prb,
            'results': len(last_pushes),
            'parts': [
                ('slot end to first job', jobs[0] - start),
                (f'first job to last job ({len(jobs)} jobs)', jobs[-1] - jobs[0]),
                ('last job to first result of the last PRB', last_pushes[0] - jobs[-1]),
                (f'first to last result of the last PRB ({len(last_pushes)} results)', last_pushes[-1] - last_pushes[0]),
                ('last result to its output', outputs[-1] - last_pushes[-1]),
            ],
            'drain': drains[-1] - jobs[-1] if drains else None,
            'gaps': [gap for gap in gaps if gap != 84],
        })
    if not tails:
        fail('no slot with format 1 results in the trace')
    return tails


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('cases', nargs='*', default=['workload'])
    parser.add_argument('--design', default='design_2l.json')
    parser.add_argument('--out', default='build/two_lane_trace')
    parser.add_argument('--simulator', default='verilator')
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--seconds', type=int, default=300)
    args = parser.parse_args()

    # Build the bench with the trace monitor bound in
    design_path = ROOT / args.design
    if not design_path.is_file():
        fail(f'design description {args.design} is missing')
    if not (ROOT / MONITOR).is_file():
        fail(f'{MONITOR} is missing')
    design = json.loads(design_path.read_text())
    for name in args.cases:
        if not (ROOT / 'tests' / 'cases' / name / 'schedule.txt').is_file():
            fail(f'case {name} has no schedule in tests/cases')
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    files = bench.file_list(design, None)
    files.insert(len(files) - len(design['bench']['files']), MONITOR)
    binary = bench.build(design, files, out, args.simulator, args.jobs)

    # Run each case and print its tail parts
    period = design['clocks'][0]['period_ns']
    for name in args.cases:
        print(f'two-lane trace: running {name}', flush=True)
        result = bench.run_case(binary, name, period, out, args.seconds)

        # Judge the last line without the monitor's totals, which it prints at the finish
        lines = [line for line in result['log'].read_text(errors='replace').splitlines()
                 if not line.startswith('- ') and not line.startswith('TRACE ')]
        if lines and lines[-1].strip() == 'BENCH PASS':
            result['problems'] = [text for text in result['problems'] if text != 'last line is not BENCH PASS']
        if result['problems']:
            fail(f'{name}: ' + '; '.join(result['problems']))
        events, totals = read_events(result['log'])
        figures = result['figures']
        print(f'two-lane trace: {name}: prb_slot_cycles {figures["prb_slot_cycles"]}, '
              f'f1_latency_cycles {figures["f1_latency_cycles"]}', flush=True)
        for tail in slot_tails(events):
            parts = ', '.join(f'{label} {value}' for label, value in tail['parts'])
            total = sum(value for _, value in tail['parts'])
            print(f'{name} slot {tail["slot"]} PRB {tail["prb"]}: {parts}, total {total}; '
                  f'last job to its last drain {tail["drain"]}; job gaps other than 84: {tail["gaps"] or "none"}')
        print(totals)
    print(f'two-lane trace: done, {len(args.cases)} cases traced', flush=True)


if __name__ == '__main__':
    main()
