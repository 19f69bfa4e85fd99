"""Hold buffers of the routed top in R22 and R27: counts by what they drive and which clock asks
for them, cell area (LEF sizes), leakage (sign-off power reports at the typical corner), and how
many a later recovery could take out at the fast corner while every path through them keeps a
margin. Reads out/hold_RUN_MODE_FF.tsv (hold_buffers.tcl), out/registers_RUN_FF.tsv and
out/tree_RUN_FF.tsv (scan_links.tcl); writes out/hold_summary.txt and out/hold_groups.tsv."""
import re
import sys
import pandas as pd

import os
BUILDS = {'R22': os.environ['R22_BUILD'], 'R27': os.environ['R27_BUILD']}
LEF = '/opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_{}_1x_220121a.lef'
MODES = ('flow', 'func', 'bist', 'shift')
MARGINS = (5, 10, 20)
out = open('out/hold_summary.txt', 'w')

def say(text=''):
    print(text)
    out.write(text + '\n')

def lef_areas():
    areas = {}
    for flavour in ('R', 'L', 'SL'):
        macro = None
        for line in open(LEF.format(flavour)):
            match = re.match(r'MACRO (\S+)', line)
            if match:
                macro = match.group(1)
            match = re.match(r'\s*SIZE ([0-9.]+) BY ([0-9.]+)', line)
            if match and macro:
                areas[macro] = float(match.group(1)) * float(match.group(2))
                macro = None
    return areas

def register_of(pin):
    return pin.replace('\\', '').rsplit('/', 1)[0]

def tree(run):
    regs = pd.read_csv(f'out/registers_{run}_FF.tsv', sep='\t', keep_default_na=False)
    regs['register'] = regs.register.str.replace('\\', '', regex=False)
    return regs.set_index('register').ancestry.to_dict()

def parting(ancestry, start, end):
    """the tree cell where the clock paths of two top registers part, or '' if either is unknown"""
    a, b = ancestry.get(register_of(start)), ancestry.get(register_of(end))
    if not a or not b:
        return ''
    common = ''
    for x, y in zip(a.split(',')[::-1], b.split(',')[::-1]):
        if x != y:
            break
        common = x
    return common

def group(row, ancestry):
    start, end = row.start_kind, row.end_kind
    clocks = f'{row.launch}>{row.capture}'
    if start.startswith('register') and end.startswith('register') and row.launch == row.capture == 'clk':
        pin = end.split('/')[-1]
        kind = 'scan input (SI)' if pin == 'SI' else f'data ({pin})'
        root = parting(ancestry, row.start, row.end).startswith('clock_registers_pad')
        where = 'registers on different root branches' if root else 'registers on one root branch'
        return f'top register to top register {kind}, {where} [{clocks}]'
    if end.startswith('port'):
        return f'{end.split()[1]} output ports [{clocks}]'
    if start.startswith('port') and end.startswith('slice'):
        return f'{start.split()[1]} ports to slice {end.split()[1]} [{clocks}]'
    if start.startswith('port'):
        return f'{start.split()[1]} input ports to top registers [{clocks}]'
    if end.startswith('slice'):
        return f'top registers to slice inputs [{clocks}]'
    if end.startswith('regfile'):
        return f'top registers to register file inputs [{clocks}]'
    if start.startswith('slice'):
        return f'slice outputs to top registers [{clocks}]'
    return f'{start.split()[0]} to {end} [{clocks}]'

areas = lef_areas()
frames = []
for run in BUILDS:
    ancestry = tree(run)
    readings = {mode: pd.read_csv(f'out/hold_{run}_{mode}_FF.tsv', sep='\t', keep_default_na=False) for mode in MODES}
    # each buffer is described by its worst path in func, or where func times none through it (the
    # scan ports are false paths there) in shift, then in the flow's reading
    base = readings['func'].set_index('name')
    for mode in ('shift', 'flow'):
        other = readings[mode].set_index('name')
        missing = base.start_kind == '-'
        base.loc[missing] = other.loc[base.index[missing]]
    base = base.reset_index()
    for mode in MODES:
        slack = pd.to_numeric(readings[mode].set_index('name').slack_ps, errors='coerce')
        delay = pd.to_numeric(readings[mode].set_index('name').delay_ps, errors='coerce')
        base[f'slack_{mode}'] = base.name.map(slack)
        base[f'delay_{mode}'] = base.name.map(delay)
    base['group'] = [group(row, ancestry) for row in base.itertuples()]
    base['area_um2'] = base.cell.map(areas)
    power = pd.read_csv(f'{BUILDS[run]}/signoff/mapping_engine/power/instances.tsv', sep='\t')
    power = power.set_index('instance').leakage_w
    base['leakage_w'] = base.name.map(power)
    signoff_modes = [f'slack_{mode}' for mode in ('func', 'bist', 'shift')]
    base['slack_signoff'] = base[signoff_modes].min(axis=1)
    base['slack_all'] = base[[f'slack_{mode}' for mode in MODES]].min(axis=1)
    base['delay'] = base[[f'delay_{mode}' for mode in MODES]].min(axis=1)
    frames.append(base)
data = pd.concat(frames)
data.to_csv('out/hold_buffers_all.tsv', sep='\t', index=False)

# removable buffers: in each chain (buffers in series from one head), the least slack over its
# buffers and over every reading, less the margin, is the delay that may go; the buffers with the
# least delay go first
def removable(frame, margin, slack_column):
    taken = set()
    for head, chain in frame.groupby('head'):
        budget = chain[slack_column].min() - margin
        if pd.isna(budget):
            continue
        for name, delay in chain.sort_values('delay')[['name', 'delay']].itertuples(index=False):
            if delay <= budget:
                taken.add(name)
                budget -= delay
            else:
                break
    return frame.name.isin(taken)

for margin in MARGINS:
    data[f'removable_{margin}'] = False
    for run in BUILDS:
        part = data.run == run
        data.loc[part, f'removable_{margin}'] = removable(data[part], margin, 'slack_all').values

say('Hold buffers of the routed top (instances hold<n> of final.odb), by the worst fast-corner hold path')
say('through each (top alone, slice by its fast view, sign-off parasitics FF.spef, constraints of each mode)')
say('')
table = data.pivot_table(index='group', columns='run', values='name', aggfunc='count', fill_value=0)
table['R27-R22'] = table['R27'] - table['R22']
table = table.sort_values('R27-R22', key=abs, ascending=False)
say(table.to_string())
say(f"total: R22 {int((data.run == 'R22').sum())}, R27 {int((data.run == 'R27').sum())}")
say('')
for run in BUILDS:
    part = data[data.run == run]
    say(f"{run}: cells {part.cell.value_counts().to_dict()}, area {part.area_um2.sum():.2f} um2, "
        f"leakage {part.leakage_w.sum() * 1e6:.3f} uW (sign-off power, typical corner), "
        f"{part.leakage_w.isna().sum()} not in the power report")
    say(f"  least slack through a hold buffer: flow {part.slack_flow.min():.1f}, func {part.slack_func.min():.1f}, "
        f"bist {part.slack_bist.min():.1f}, shift {part.slack_shift.min():.1f} ps")
    for threshold in (20, 30, 50):
        far = part[part.slack_all > threshold]
        say(f"  on paths with more than {threshold} ps of hold slack in every reading: {len(far)} buffers")
    for margin in MARGINS:
        gone = part[part[f'removable_{margin}']]
        say(f"  removable keeping {margin} ps on every path through them, in every reading: {len(gone)} buffers, "
            f"{gone.area_um2.sum():.2f} um2, {gone.leakage_w.sum() * 1e6:.3f} uW leakage")
    gone = part[part['removable_10']]
    say('  of these at 10 ps, by group: ' + ', '.join(f'{g}: {n}' for g, n in gone.group.value_counts().items()))
say('')
# the same recovery judged by the sign-off modes alone (output ports at their written minimum delay)
for run in BUILDS:
    part = data[data.run == run]
    count = removable(part, 10, 'slack_signoff').sum()
    say(f"{run}: removable at 10 ps judged by func, bist and shift alone (outputs at their written minimum delay): {count}")
groups = data.groupby(['run', 'group']).agg(buffers=('name', 'count'), area_um2=('area_um2', 'sum'),
    leakage_uw=('leakage_w', lambda s: s.sum() * 1e6), least_slack_ps=('slack_all', 'min'),
    median_slack_ps=('slack_all', 'median'), removable_10=('removable_10', 'sum'))
groups.to_csv('out/hold_groups.tsv', sep='\t')
say('')
say(groups.to_string())
