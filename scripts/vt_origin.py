#!/usr/bin/env python3
# ==============================================================================
# vt_origin.py  Layout stage that made each SLVT cell
# ==============================================================================

import argparse
import collections
import csv
import glob
import gzip
import re
import sys

STAGES = ['3_scan', '4_place', '5_cts', '6_route', '7_eco']
STAGE_NAMES = {'3_scan': 'synthesis', '4_place': 'placement repair', '5_cts': 'clock-tree stage repair',
               '6_route': 'route-stage repair', '7_eco': 'timing ECO'}
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')
FLAVOUR = re.compile(r'_ASAP7_75t_(R|L|SL)$')
SLACK_BINS = [('<60', 60), ('60-100', 100), ('100-200', 200), ('>=200', None)]


# Liberty leakage at SS
def leakage_table(platform):
    table = {}
    for path in glob.glob(f'{platform}/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*'):
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as file:
            text = file.read()
        for chunk in re.split(r'\n\s*cell\s*\(', text)[1:]:
            name = re.match(r'\s*"?(\w+)', chunk).group(1)
            head = re.split(r'\n\s*pin\s*\(', chunk)[0]
            found = re.search(r'cell_leakage_power\s*:\s*([\d.eE+-]+)', head)
            if found:
                table[name] = float(found.group(1))
                continue
            total = 0.0
            for group in re.findall(r'leakage_power\s*\(\s*\)\s*\{(.*?)\}', head, re.S):
                if 'when' not in group:
                    total += float(re.search(r'value\s*:\s*([\d.eE+-]+)', group).group(1))
            table[name] = total
    if not table:
        sys.exit(f'no Liberty leakage found under {platform}')
    return table


def components(path):
    cells = {}
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside and line.lstrip().startswith('- '):
                fields = line.split()
                cells[fields[1]] = fields[2]
    if not cells:
        sys.exit(f'no components in {path}')
    return cells


def flavour(master):
    found = FLAVOUR.search(master or '')
    return found.group(1) if found else None


def slack_bin(slack):
    return next(label for label, high in SLACK_BINS if high is None or slack < high)


def report(level, build, recovered, leakage):
    databases = {stage: components(f'{build}/{stage}.def') for stage in STAGES}
    final = databases['7_eco']
    after = components(f'{build}/{recovered}.def')
    with open(f'{build}/{recovered}_slvt.tsv') as file:
        slacks = {row['cell']: float(row['setup_ps']) for row in csv.DictReader(file, delimiter='\t')}

    rows = []
    for cell, master in final.items():
        if PHYSICAL.match(master) or flavour(master) != 'SL':
            continue
        stage = next(stage for index, stage in enumerate(STAGES)
                     if all(flavour(databases[later].get(cell)) == 'SL' for later in STAGES[index:]))
        before = databases[STAGES[STAGES.index(stage) - 1]].get(cell) if stage != '3_scan' else None
        how = 'synthesized' if stage == '3_scan' else 'inserted' if before is None else 'resized'
        if cell not in slacks:
            sys.exit(f'{level}: {cell} has no slack in {recovered}_slvt.tsv')
        rows.append({'cell': cell, 'stage': stage, 'how': how, 'leakage': leakage.get(master, 0.0),
                     'slack': slacks[cell], 'kept': flavour(after.get(cell)) == 'SL'})

    total = sum(leakage.get(master, 0.0) for master in final.values() if not PHYSICAL.match(master))
    slvt = sum(row['leakage'] for row in rows)
    print(f'{level}: {len(rows)} SLVT cells in 7_eco, {slvt / 1e6:.1f} uW of the level\'s {total / 1e6:.1f} uW '
          f'(Liberty leakage at SS, no state); {sum(row["kept"] for row in rows)} stay SLVT in {recovered}')
    header = ['stage', 'cells', 'inserted', 'resized', 'uW', 'share'] + [label for label, _ in SLACK_BINS] + ['kept']
    print('  ' + ''.join(f'{name:>10}' if index else f'{name:<26}' for index, name in enumerate(header)))
    for stage in STAGES:
        chosen = [row for row in rows if row['stage'] == stage]
        counts = collections.Counter(slack_bin(row['slack']) for row in chosen)
        leak = sum(row['leakage'] for row in chosen)
        values = [len(chosen), sum(row['how'] == 'inserted' for row in chosen),
                  sum(row['how'] == 'resized' for row in chosen), f'{leak / 1e6:.1f}',
                  f'{100 * leak / slvt:.1f}%' if slvt else '-']
        values += [counts.get(label, 0) for label, _ in SLACK_BINS]
        values.append(sum(row['kept'] for row in chosen))
        print(f'  {STAGE_NAMES[stage]:<26}' + ''.join(f'{value:>10}' for value in values))


parser = argparse.ArgumentParser()
parser.add_argument('--platform', required=True)
parser.add_argument('--recovered', default='8_leakage')
parser.add_argument('--level', action='append', required=True, help='NAME=BUILD_DIR')
arguments = parser.parse_args()

table = leakage_table(arguments.platform)
print('Slack columns: worst setup slack in ps through the cell over every mode at SS and FF, '
      'on the ECO layout before threshold recovery')
for entry in arguments.level:
    name, build = entry.split('=', 1)
    report(name, build, arguments.recovered, table)
