#!/usr/bin/env bash
# ============================================================================
# stage_cache.sh
# Restart the layout from the first changed stage
# ============================================================================
set -euo pipefail

action=$1
level=$2
netlist=$3
sdc=$4
flow=$FLOW_ROOT/flow
part=${level#rxc_}
results=$FLOW_BUILD/$level/results/asap7/$level/base
mkdir -p "$results"

# Inputs and outputs by stage
stages=(synth floorplan place)

inputs_synth="$netlist $sdc $flow/$part/config.mk $FLOW_BUILD/$level/outline.mk $FLOW_ROOT/tools/flow.mk"
if [ "$level" = rxc_top ]; then
  slice=$FLOW_BUILD/rxc_slice/results/asap7/rxc_slice/base
  inputs_synth="$inputs_synth $slice/rxc_slice.lef $slice/rxc_slice_slow.lib $slice/rxc_slice_fast.lib"
fi
inputs_floorplan="$flow/$part/geometry.tcl $flow/$part/floorplan.tcl $flow/$part/pdn.tcl $flow/common/tapcell.tcl $flow/common/scan_swap.tcl"
inputs_place="$flow/$part/regions.tcl $flow/common/scan_stitch.tcl $flow/common/release_bands.tcl $flow/common/place_repair.tcl $flow/common/placed_views.tcl"

# Every other hook of the level counts for placement too
for hook in "$flow/$part"/*.tcl; do
  case " $inputs_floorplan $inputs_place " in
    *" $hook "*) ;;
    *) inputs_place="$inputs_place $hook" ;;
  esac
done

outputs_synth="1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc"
outputs_floorplan="2_1_floorplan.odb 2_1_floorplan.sdc 2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb 2_floorplan.odb 2_floorplan.sdc"
outputs_place="3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb 3_4_place_resized.odb 3_5_place_dp.odb 3_place.odb 3_place.sdc"

hash_of() {
  local previous=$1
  shift
  {
    echo "$previous"
    for file in "$@"; do
      if [ -f "$file" ]; then sha256sum < "$file"; else echo "absent $file"; fi
    done
  } | sha256sum | cut -d' ' -f1
}

previous=none
declare -A current
for stage in "${stages[@]}"; do
  list=inputs_$stage
  # shellcheck disable=SC2086
  current[$stage]=$(hash_of "$previous" ${!list})
  previous=${current[$stage]}
done

# The hashes are taken when the run starts and kept only once it has ended,
# so a file edited during a run counts as changed at the next one.
case $action in
  check)
    for stage in "${stages[@]}"; do
      echo "${current[$stage]}" > "$results/.pending_$stage"
    done
    changed=0
    for stage in "${stages[@]}"; do
      list=outputs_$stage
      stored=$(cat "$results/.hash_$stage" 2>/dev/null || echo none)
      complete=1
      for file in ${!list}; do
        [ -s "$results/$file" ] || complete=0
      done
      if [ $changed = 0 ] && [ "$stored" = "${current[$stage]}" ] && [ $complete = 1 ]; then
        # Unchanged: make the stage newer than a fresh checkout
        for file in ${!list}; do
          touch "$results/$file"
          sleep 0.01
        done
        echo "stage $stage of $level: unchanged, kept"
      else
        changed=1
        for file in ${!list}; do
          rm -f "$results/$file"
        done
        rm -f "$results/.hash_$stage"
        echo "stage $stage of $level: inputs changed, rerun"
      fi
    done
    if [ ! -s "$results/1_2_yosys.v" ]; then
      cp "$netlist" "$results/1_2_yosys.v"
      cp "$sdc" "$results/1_2_yosys.sdc"
    fi
    ;;
  store)
    for stage in "${stages[@]}"; do
      mv "$results/.pending_$stage" "$results/.hash_$stage"
    done
    ;;
  *)
    echo "usage: stage_cache.sh check|store LEVEL NETLIST SDC" >&2
    exit 2
    ;;
esac
