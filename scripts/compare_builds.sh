#!/bin/bash
# Compares two builds stage by stage: the md5 of each stage's database and of the files that the next level or
# the hand-off reads, for the partition and the base top, in build order, and names the first stage that differs
# at each level. A SPEF file is compared without its date line. The stamps (hashes of each stage's inputs and
# settings, file paths included) are compared too, since two builds of different inputs may rightly differ. The
# GDS files hold their write time and are not compared.
# Usage: compare_builds.sh BUILD_A BUILD_B. Exits 1 if a file is missing or any stage or stamp differs.
set -u -o pipefail
if (( $# != 2 )); then
  echo "usage: $0 BUILD_A BUILD_B"
  exit 1
fi
a=$1
b=$2
status=0

# A SPEF file's header holds its write date, which is left out; every other file is taken whole
content() {
  case $1 in
    *.spef) grep -v '^\*DATE' "$1" ;;
    *) cat "$1" ;;
  esac
}

compare_level() {
  local level=$1
  shift
  local first="" file sum_a sum_b
  for file in "$@"; do
    if [[ ! -s $a/$level/$file || ! -s $b/$level/$file ]]; then
      echo "MISSING $level/$file"
      status=1
      continue
    fi
    sum_a=$(content "$a/$level/$file" | md5sum | cut -c1-32)
    sum_b=$(content "$b/$level/$file" | md5sum | cut -c1-32)
    if [[ $sum_a == "$sum_b" ]]; then
      echo "same    $level/$file $sum_a"
    else
      echo "DIFFERS $level/$file $sum_a $sum_b"
      [[ -z $first ]] && first=$file
      status=1
    fi
  done
  local stamp name differing=""
  for stamp in "$a/$level"/stamps/*; do
    name=$(basename "$stamp")
    cmp -s "$stamp" "$b/$level/stamps/$name" || differing="$differing $name"
  done
  if [[ -n $differing ]]; then
    echo "DIFFERS $level/stamps:$differing (the stages' inputs or settings, or a missing stamp)"
    status=1
  else
    echo "same    $level/stamps: the same inputs and settings at every stage"
  fi
  if [[ -n $first ]]; then echo "$level: first stage that differs: $first"; else echo "$level: every stage the same"; fi
}

compare_level dpd_channel 1_synth.v 1_synth.odb 2_scan.odb 3_floorplan.odb 4_pdn.odb 5_global_place.odb 6_place.odb \
  7_cts.odb 8_global_route.odb 9_route.odb 9_eco.odb 10_final.odb 10_final.v 10_final.spef dpd_channel.lef \
  dpd_channel_SS.lib dpd_channel_TT.lib dpd_channel_FF.lib
compare_level dpd_top 1_synth.v 1_synth.odb 2_scan.odb 3_floorplan.odb 4_pdn.odb 5_place.odb 6_cts.odb \
  7_global_route.odb 8_route.odb 8_eco.odb 9_final.odb 9_final.v 9_final.spef
if (( status )); then echo "BUILDS DIFFER"; else echo "BUILDS SAME"; fi
exit $status
