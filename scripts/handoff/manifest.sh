#!/bin/bash
# usage: scripts/handoff/manifest.sh HANDOFF PARTITION_RESULTS TOP_RESULTS
set -euo pipefail
cd "$(dirname "$0")/../.."
handoff=$1
declare -A source=([lecc_chan]=$(realpath "$2")/6_final.odb [lecc_top]=$(realpath "$3")/6_final.odb)
# an ECO's copy of the repository names the commit and patch that it was made from
if [ -s .eco_source ]; then
  commit=$(cat .eco_source)
else
  commit=$(git describe --always --dirty --abbrev=12)
fi
manifest=$handoff/manifest.tsv

{
  echo "# written by scripts/handoff/manifest.sh"
  printf 'file\tlevel\tcorner or mode\tsource database\tcommit\n'
  for level in lecc_chan lecc_top; do
    while read -r file corner; do
      if [ ! -s "$handoff/$level/$file" ]; then
        echo "manifest: $handoff/$level/$file is missing or empty" >&2
        exit 1
      fi
      printf '%s\t%s\t%s\t%s\t%s\n' "$level/$file" "$level" "$corner" "${source[$level]}" "$commit"
    done <<END
$level.gds -
$level.lef -
${level}_slow.lib slow
${level}_slow_min.lib slow
${level}_typical.lib typical
${level}_typical_min.lib typical
${level}_fast.lib fast
${level}_fast_min.lib fast
$level.v -
$level.spef slow,typical,fast
${level}_func.sdc func
${level}_shift.sdc shift
END
  done
} >"$manifest"
echo "manifest: $manifest"
