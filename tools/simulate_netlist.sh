#!/bin/sh
# Simulator hook for gate-level runs: the kit's cell models are run without their timing blocks.
# Usage: tools/simulate_netlist.sh [--threads N] WORDS...
exec poppy sim -nospecify "$@"
