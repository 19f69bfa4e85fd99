"""Clock side of the top's clk-to-clk scan links at the fast corner, in both builds: for each link
the tree cell where the launch and capture clock paths part, the reconvergence credit there
(late minus early arrival at that cell), the nominal skew (capture minus launch, mid-way between
early and late) and the derate penalty that is left, late(capture) - early(launch) - credit - skew.
Sums the hold buffers by these figures. Reads out/registers_*, out/links_*, out/tree_* of
scan_links.tcl."""
import pandas as pd

def clean(series):
    return series.str.replace('\\', '', regex=False)

summary = {}
for run in ('R22', 'R27'):
    regs = pd.read_csv(f'out/registers_{run}_FF.tsv', sep='\t', keep_default_na=False)
    links = pd.read_csv(f'out/links_{run}.tsv', sep='\t', keep_default_na=False)
    tree = pd.read_csv(f'out/tree_{run}_FF.tsv', sep='\t', keep_default_na=False)
    regs['register'] = clean(regs.register)
    links['register'] = clean(links.register)
    links['source'] = clean(links.source)
    regs = regs[regs.clock == 'clk'].set_index('register')
    tree = tree.set_index('cell')
    links['launch'] = links.source.str.rsplit('/', n=1).str[0]
    links = links[links.source_cell.str.startswith('SDF') & links.register.isin(regs.index) & links.launch.isin(regs.index)]
    rows = []
    for link in links.itertuples():
        cap, lau = regs.loc[link.register], regs.loc[link.launch]
        cap_path = cap.ancestry.split(',')[::-1]
        lau_path = lau.ancestry.split(',')[::-1]
        common = None
        depth = 0
        for a, b in zip(cap_path, lau_path):
            if a != b:
                break
            common = a
            depth += 1
        if common is None:
            continue
        credit = float(tree.loc[common, 'late_ps']) - float(tree.loc[common, 'early_ps'])
        cap_late, lau_early = float(cap.late_ps), float(lau.early_ps)
        skew = (cap_late + float(cap.early_ps)) / 2 - (lau_early + float(lau.late_ps)) / 2
        below = ((float(cap.early_ps) + cap_late) / 2 - (float(tree.loc[common, 'early_ps']) + float(tree.loc[common, 'late_ps'])) / 2
                 + (float(lau.early_ps) + float(lau.late_ps)) / 2 - (float(tree.loc[common, 'early_ps']) + float(tree.loc[common, 'late_ps'])) / 2)
        rows.append(dict(register=link.register, launch=link.launch, holds=link.hold_buffers, common=common,
                         common_is_root=common.startswith('clock_registers_pad'), depth=depth,
                         credit=credit, nominal_skew=skew, penalty=cap_late - lau_early - credit - skew,
                         below=below, hold_need=cap_late - lau_early - credit))
    frame = pd.DataFrame(rows)
    frame.to_csv(f'out/link_clocks_{run}.tsv', sep='\t', index=False)
    print(f'{run}: {len(frame)} links; parting at the register tree root net (last pad): '
          f'{frame.common_is_root.sum()} links, {frame[frame.common_is_root].holds.sum()} hold buffers; '
          f'elsewhere {(~frame.common_is_root).sum()} links, {frame[~frame.common_is_root].holds.sum()} hold buffers')
    for name, part in (('buffered', frame[frame.holds > 0]), ('all', frame)):
        print(f'  {name:8s} links {len(part):5d}: mean skew {part.nominal_skew.mean():6.1f} ps, mean derate penalty {part.penalty.mean():5.1f} ps, '
              f'mean clock latency below the parting cell (both sides) {part.below.mean():6.1f} ps, '
              f'mean late(capture)-early(launch)-credit {part.hold_need.mean():5.1f} ps')
    for lo, hi in ((-99, 0), (0, 10), (10, 20), (20, 30), (30, 99)):
        part = frame[(frame.hold_need >= lo) & (frame.hold_need < hi)]
        print(f'  late(capture)-early(launch)-credit {lo:>4} to {hi:>3} ps: {len(part):5d} links, '
              f'{(part.holds > 0).sum():5d} buffered, {part.holds.sum():5d} hold buffers')
