#!/bin/bash
# Standard cells by kind in each saved stage of one layout: RESULTS_FOLDER OUTPUT.tsv [LAYOUT_EXE]
results=$1
out=$2
exe=${3:-openroad}
rm -f "$out"
for stage in 1_synth 2_floorplan 3_3_place_gp 3_4_place_resized 3_place 4_cts 5_1_grt 6_final; do
  [ -f "$results/$stage.odb" ] || continue
  STAGE_NAME=$stage STAGE_DB=$results/$stage.odb STAGE_CELLS_OUT=$out "$exe" -threads 2 -exit \
    "$(dirname "$0")/../flow/stage_cells.tcl" > "${out%.tsv}_$stage.log" 2>&1 || { tail -5 "${out%.tsv}_$stage.log"; exit 1; }
done
