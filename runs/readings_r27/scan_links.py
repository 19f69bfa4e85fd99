"""Scan links of the top's clk registers in both builds: the clock skew across each link (capture
minus launch, mid-way between early and late arrival, fast corner) against the hold buffers on it,
and whether its two registers hang on the same clock gate's branch."""
import pandas as pd

def load(run):
    regs = pd.read_csv(f'out/registers_{run}_FF.tsv', sep='\t', keep_default_na=False)
    links = pd.read_csv(f'out/links_{run}.tsv', sep='\t', keep_default_na=False)
    for frame, cols in ((regs, ['register', 'gate', 'leaf']), (links, ['register', 'source'])):
        for col in cols:
            frame[col] = frame[col].str.replace('\\', '', regex=False)
    regs = regs[regs.clock == 'clk'].copy()
    regs['mid'] = (regs.early_ps.astype(float) + regs.late_ps.astype(float)) / 2
    links['launch'] = links.source.str.rsplit('/', n=1).str[0]
    links = links[links.source_cell.str.startswith('SDF')]
    cap = regs.set_index('register')
    links = links[links.register.isin(cap.index) & links.launch.isin(cap.index)].copy()
    links['clock_skew'] = cap.loc[links.register, 'mid'].values - cap.loc[links.launch, 'mid'].values
    links['same_gate'] = cap.loc[links.register, 'gate'].values == cap.loc[links.launch, 'gate'].values
    links['capture_gated'] = cap.loc[links.register, 'gate'].values != 'none'
    return regs, links

rows = []
for run in ('R22', 'R27'):
    regs, links = load(run)
    print(f'{run}: {len(regs)} clk registers of the top, clock arrival (mid) at the fast corner '
          f'{regs.mid.min():.1f} to {regs.mid.max():.1f} ps, mean {regs.mid.mean():.1f}, std {regs.mid.std():.1f}; '
          f'{(regs.gate != "none").sum()} behind {regs.gate[regs.gate != "none"].nunique()} clock gates')
    print(f'  {len(links)} clk-to-clk scan links, {(links.hold_buffers > 0).sum()} with hold buffers, '
          f'{links.hold_buffers.sum()} hold buffers on them')
    for lo, hi in ((-999, 0), (0, 10), (10, 20), (20, 30), (30, 40), (40, 999)):
        part = links[(links['clock_skew'] >= lo) & (links['clock_skew'] < hi)]
        print(f'  skew {lo:>4} to {hi:>4} ps: {len(part):5d} links, {(part.hold_buffers > 0).sum():5d} buffered, '
              f'{part.hold_buffers.sum():5d} hold buffers')
    for same in (True, False):
        part = links[links.same_gate == same]
        print(f'  {"same branch" if same else "different branches"}: {len(part)} links, mean skew {part.clock_skew.mean():.1f} ps, '
              f'{part.hold_buffers.sum()} hold buffers')
    links.to_csv(f'out/links_skew_{run}.tsv', sep='\t', index=False)
