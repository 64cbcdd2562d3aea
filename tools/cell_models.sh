# ============================================================================
# cell_models.sh : kit cell models for netlist simulation
# ============================================================================

# The kit models only its RVT cells. The LVT and SLVT cells behave the same
# and get run-time copies under their own names in the folder given. empty.v
# holds the tap, fill and decap cells. Prints the list of model files.
cell_models() {
  local folder=$1
  local cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
  local models
  local vt
  local file
  local copy
  ls "$cells"/asap7sc7p5t_*_RVT_*.v > /dev/null || return 1
  models="$(ls "$cells"/asap7sc7p5t_*_RVT_*.v | tr '\n' ' ') $cells/empty.v"
  mkdir -p "$folder"
  for vt in L SL; do
    for file in "$cells"/asap7sc7p5t_*_RVT_*.v "$cells/empty.v"; do
      copy=$folder/$(basename "$file" .v)_$vt.v
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$copy"
      models="$models $copy"
    done
  done
  echo "$models"
}
