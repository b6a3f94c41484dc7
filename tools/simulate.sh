#!/bin/sh
# Simulator hook: runs the project's simulator on the words given (file lists, --top, plusargs).
# Usage: tools/simulate.sh [--threads N] WORDS...
exec poppy sim "$@"
