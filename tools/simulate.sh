#!/usr/bin/env bash
# Simulator call
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: tools/simulate.sh TOP[,TOP...] FILELIST [PLUSARGS...]" >&2
  exit 2
fi
tops=()
for top in ${1//,/ }; do
  tops+=(--top "$top")
done
files=$2
shift 2

# Run in four states from the simulator's own unknown start, with a fixed
# seed and four threads; it exits non-zero on $error or a failed assertion
exec poppy sim -f "$files" "${tops[@]}" --seed "${SIM_SEED:-1}" --threads 4 "$@"
