#!/bin/sh
# The readings of the top's hold buffers and clock slew, R27 against R22, in the run record of R27
# (runs/r27_spare_cells.rst, section 'Readings after the release'): the place-and-route tool runs
# the Tcl scripts of runs/readings_r27 on the two builds, which it only reads, and the Python
# scripts sum the results. Writes under runs/readings_r27/out; the committed files there are the
# summaries of the run that the record quotes.
# usage: R22_BUILD=DIR R22_CLONE=DIR R27_BUILD=DIR R27_CLONE=DIR tools/readings_r27.sh
# (a build folder and the checkout that built it, for each run); pinned to cores 12-14, one thread
# a session
set -eu
cd "$(dirname "$0")/../runs/readings_r27"
mkdir -p out
for run in R22 R27; do
  eval build=\$${run}_BUILD
  eval clone=\$${run}_CLONE
  for mode in flow func bist shift; do
    RUN=$run OUT=out/hold_${run}_${mode}_FF.tsv BUILD=$build SO_DIR=$build/signoff/mapping_engine CLONE=$clone \
      MODE=$mode CORNER=FF THREADS=1 taskset -c 12-14 laypnr -exit hold_buffers.tcl > out/hold_${run}_${mode}_FF.log 2>&1
  done
done
for run in R22 R27; do
  eval build=\$${run}_BUILD
  eval clone=\$${run}_CLONE
  common="BUILD=$build SO_DIR=$build/signoff/mapping_engine CLONE=$clone THREADS=1"
  env $common RUN=$run MODE=func CORNER=FF OUT_REGISTERS=out/registers_${run}_FF.tsv OUT_LINKS=out/links_${run}.tsv \
    OUT_TREE=out/tree_${run}_FF.tsv taskset -c 12-14 laypnr -exit scan_links.tcl > out/scan_links_$run.log 2>&1
  for corner in FF SS; do
    env $common RUN=$run MODE=func CORNER=$corner taskset -c 12-14 laypnr -exit tree_points.tcl 2>&1 | grep '^R2'
  done
  env $common RUN=$run MODE=func CORNER=SS SPEF=$build/mapping_engine/final.spef \
    BUFFER=clkbuf_0_u_log_arbiter_g_slice_3__u_landing__0198_ taskset -c 12-14 laypnr -exit clock_branch.tcl 2>&1 \
    | grep '^R2\|^    ' > out/branch_${run}_SS.txt
  env $common RUN=$run MODE=func CORNER=SS SPEF=$build/mapping_engine/final.spef \
    BUFFER=clkbuf_0_u_log_arbiter_g_slice_3__u_landing__0198_ GATE_CELLS="ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R" \
    ROOT_CELLS="BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL" REACH=20 taskset -c 12-14 laypnr -exit slew_whatif.tcl 2>&1 | grep '^R2'
done > out/tree_and_slew.txt
python3 scan_links.py > out/scan_links.txt
python3 link_clocks.py > out/link_clocks.txt
R22_BUILD=$R22_BUILD R27_BUILD=$R27_BUILD python3 hold_summary.py > /dev/null
