#!/bin/sh
set -u

database=$1
output=$2
case_file=$3
scripts=$(cd "$(dirname "$0")" && pwd)

# The slow session writes the corner-free views first, so a case stops there.
mkdir -p "$output/work"
VXU_REVISION=case VXU_ODB=$database VXU_SDC_DIR=$scripts/../constraints VXU_CORNER=slow \
  VXU_OUT=$output VXU_WORK=$output/work VXU_CASE=$case_file \
  exec openroad -no_init -exit -threads 1 "$scripts/handoff.tcl"
