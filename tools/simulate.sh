#!/usr/bin/env bash
# Simulator call
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: tools/simulate.sh TOP FILELIST [PLUSARGS...]" >&2
  exit 2
fi
top=$1
files=$2
shift 2

# Run in four states from the simulator's own unknown start, with a fixed
# seed and four threads; it exits non-zero on $error or a failed assertion
exec poppy sim -f "$files" --top "$top" --seed "${SIM_SEED:-1}" --threads 4 "$@"
