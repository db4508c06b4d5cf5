#!/bin/sh
# Netlist simulation with Poppy

# Usage: netlist_sim.sh FILE_LIST TOP [PLUSARG...]
# The file list holds one source a line. The kit's SRAM model is read in its functional
# form, and the cell models run without their specify blocks, as Poppy runs a netlist
# from X with zero delays.
set -eu
list=$1
top=$2
shift 2
exec poppy sim -f "$list" --top "$top" -nospecify +define+FUNCTIONAL \
  --seed "${SIM_SEED:-1}" --threads "${SIM_THREADS:-4}" "$@"
