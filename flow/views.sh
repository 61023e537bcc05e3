#!/usr/bin/env bash
# Hand-off views of the final layout
set -euo pipefail

: "${BUILD_DIR:?}" "${VIEWS_DIR:?}"
export VIEWS_DB=${VIEWS_DB:-$BUILD_DIR/final.odb}
export KIT_DIR=${KIT_DIR:-}
gds=${VIEWS_GDS:-$BUILD_DIR/final.gds}
logs=$VIEWS_DIR/logs
openroad=(openroad -no_init -no_splash -exit -threads "${NUM_CORES:-4}")
mkdir -p "$VIEWS_DIR" "$logs"
echo "views: $VIEWS_DB with ${KIT_DIR:-the installed kit} into $VIEWS_DIR"

# Remove the views of an earlier run
views=(fpr_engine.gds fpr_engine_slow.spef fpr_engine_typ.spef fpr_engine_fast.spef fpr_engine.sdc fpr_engine.v
  fpr_engine.lef fpr_engine_slow.lib fpr_engine_typ.lib fpr_engine_fast.lib fpr_engine_model_slow.sdc
  fpr_engine_model_typ.sdc fpr_engine_model_fast.sdc)
for view in "${views[@]}"; do
  rm -f "$VIEWS_DIR/$view"
done

# Run one step of flow/views.tcl in an OpenROAD session of its own
run() {
  local name=$1
  shift
  local start=$SECONDS
  echo "views: $name"
  env "$@" "${openroad[@]}" flow/views.tcl 2>&1 | tee "$logs/views_$name.log"
  echo "views: $name done in $((SECONDS - start)) s"
}

# Check that the AFE and gate-driver pins stand as the integration notes list them
python3 scripts/pin_table.py check "$VIEWS_DB"

# Copy the layout
cp "$gds" "$VIEWS_DIR/fpr_engine.gds"

run spef VIEWS_STEP=extract
run sdc VIEWS_STEP=sdc
run netlist VIEWS_STEP=netlist
run lef VIEWS_STEP=lef

# Write each timing model alone, since with several corners loaded every model gets the slow clock-to-output
for corner in slow typ fast; do
  run lib_$corner VIEWS_STEP=timing VIEWS_CORNER=$corner
done

# Check that every view is there
status=0
for view in "${views[@]}"; do
  if [[ -s $VIEWS_DIR/$view ]]; then
    echo "views: $view $(stat -c %s "$VIEWS_DIR/$view") bytes"
  else
    echo "views: $view is missing or empty"
    status=1
  fi
done

# Print the clock-to-output at the smallest load of every output arc
clock_to_output() {
  awk '/pin\("/ { split($0, part, "\""); pin = part[2] }
    /related_pin/ { split($0, part, "\""); clock = part[2] }
    /timing_type : rising_edge/ { edge = 1 }
    edge && /values\(/ { split($0, part, "\""); split(part[2], value, ","); print pin "/" clock, value[1]; edge = 0 }' \
    "$VIEWS_DIR/fpr_engine_$1.lib" | sort
}

# Check that the corners are in order on every output arc
if ((status == 0)); then
  corners=$logs/views_corners.txt
  join <(clock_to_output slow) <(clock_to_output typ) | join - <(clock_to_output fast) > "$corners"
  awk '!($4 < $3 && $3 < $2) { print "views: out of order:", $0 }' "$corners"
  arcs=$(wc -l < "$corners")
  misses=$(awk '!($4 < $3 && $3 < $2)' "$corners" | wc -l)
  echo "views: $arcs clock-to-output arcs in ns (slow, typ, fast), $misses out of order, in $corners"
  if ((arcs == 0 || misses > 0 || arcs != $(clock_to_output slow | wc -l))); then
    status=1
  fi
fi

if ((status != 0)); then
  echo "views: FAILED"
  exit 1
fi
echo "views: written to $VIEWS_DIR"
