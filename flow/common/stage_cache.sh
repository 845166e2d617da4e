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
  slice=$FLOW_BUILD/rxc_slice/final
  inputs_synth="$inputs_synth $slice/rxc_slice.lef $slice/rxc_slice_SS.lib $slice/rxc_slice_FF.lib $slice/rxc_slice.gds"
fi
inputs_floorplan="$flow/$part/geometry.tcl $flow/$part/floorplan.tcl $flow/$part/pdn.tcl $flow/$part/tapcell.tcl $flow/common/tapcell.tcl $flow/common/scan_swap.tcl"
inputs_place="$flow/$part/regions.tcl $flow/common/scan_stitch.tcl $flow/common/release_bands.tcl $flow/common/place_repair.tcl $flow/common/placed_views.tcl"

# Every other hook of the level, and each shared hook that the level's
# files or the later stages name, count for placement too, so that a change
# to a later stage's hook runs the level again
named=("$flow/$part"/*.tcl "$flow/$part/config.mk" "$flow/common/stages.mk")
shared=()
for pass in 1 2; do
  for hook in "$flow"/common/*.tcl; do
    case " ${shared[*]} " in *" $hook "*) continue ;; esac
    if grep -qw "$(basename "$hook")" "${named[@]}" "${shared[@]}" 2>/dev/null; then
      shared+=("$hook")
    fi
  done
done
for hook in "$flow/$part"/*.tcl "${shared[@]}" "$flow/common/stages.mk"; do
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
      # An absent input counts by its path in the checkout, so that the
      # same checkout laid at another place keeps its hashes
      if [ -f "$file" ]; then sha256sum < "$file"; else echo "absent ${file#"$FLOW_ROOT"/}"; fi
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

# The level's abstract and timing views come from the routed layout and
# their own scripts, so they are kept only while those scripts are too
views=$(hash_of "$previous" "$flow/common/abstract.tcl" "$flow/common/abstract_pins.py")

# The hashes are taken when the run starts and kept only once it has ended,
# so a file edited during a run counts as changed at the next one.
case $action in
  check)
    for stage in "${stages[@]}"; do
      echo "${current[$stage]}" > "$results/.pending_$stage"
    done
    echo "$views" > "$results/.pending_views"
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
    # With placement unchanged, the later stages, whose hooks the placement
    # hash holds, stay valid too and are made newer in their order
    if [ $changed = 0 ]; then
      for file in 4_1_cts.odb 4_cts.odb 4_cts.sdc 5_1_grt.odb 5_1_grt.sdc 5_2_route.odb 5_3_fillcell.odb \
                  5_route.odb 5_route.sdc 6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.sdc 6_final.def \
                  6_final.v 6_final.spef 6_final.gds; do
        if [ -e "$results/$file" ]; then touch "$results/$file"; sleep 0.01; fi
      done
      final=$FLOW_BUILD/$level/final
      for file in "$final/$level.gds" "$final/$level.def"; do
        if [ -e "$file" ]; then touch "$file"; sleep 0.01; fi
      done
      if [ "$(cat "$results/.hash_views" 2>/dev/null || echo none)" = "$views" ]; then
        for file in "$final/${level}_SS.lib" "$final/${level}_TT.lib" "$final/${level}_FF.lib" "$final/$level.lef"; do
          if [ -e "$file" ]; then touch "$file"; sleep 0.01; fi
        done
      else
        rm -f "$final/$level.lef"
        echo "views of $level: their scripts changed, made again"
      fi
    fi
    if [ ! -s "$results/1_2_yosys.v" ]; then
      cp "$netlist" "$results/1_2_yosys.v"
      cp "$sdc" "$results/1_2_yosys.sdc"
    fi
    ;;
  store)
    for stage in "${stages[@]}"; do
      mv "$results/.pending_$stage" "$results/.hash_$stage"
    done
    mv "$results/.pending_views" "$results/.hash_views"
    ;;
  *)
    echo "usage: stage_cache.sh check|store LEVEL NETLIST SDC" >&2
    exit 2
    ;;
esac
