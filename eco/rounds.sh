#!/bin/sh
# ECO rounds of one level

# Take the level's settings from the caller
: "${LEVEL:?}" "${BASE_DB:?}" "${BASE_SPEF:?}" "${BASE_DEF:?}" "${OUT:?}" "${PNR_COMMAND:?}" "${STAGE:?}"
: "${EQUIV_ECO:?}" "${PERIOD:?}" "${SDC:?}" "${SDC_FILES:?}" "${CELL_LEFS:?}" "${TOUCH_LIMIT:?}"
ROUNDS=${ROUNDS:-4}
SETUP_TARGET=${SETUP_TARGET:-8}
HOLD_TARGET=${HOLD_TARGET:-3}
STA_INPUTS="eco/sta.tcl eco/libraries.tcl flow/common/libraries.tcl $SDC_FILES $LEVEL_INPUTS"
ROUND_INPUTS="eco/round.tcl eco/route_checks.tcl eco/libraries.tcl flow/common/libraries.tcl $SDC_FILES $LEVEL_INPUTS"
mkdir -p "$OUT"

# Time a round's database at each corner, one session a corner
time_round() {
  for corner in SS TT FF; do
    mkdir -p "$OUT/round$1/sta/$corner"
    $STAGE "$OUT/round$1/sta/$corner" "$OUT/round$1/sta/$corner/summary.txt" -- $STA_INPUTS "$2" "$3" -- \
      env CORNER=$corner STA_OUT="$OUT/round$1/sta/$corner" ECO_DB="$2" ECO_SPEF="$3" PERIOD="$PERIOD" SDC="$SDC" \
      SETUP_MARGIN=30 HOLD_MARGIN=25 $PNR_COMMAND eco/sta.tcl || exit 1
    grep -h "^sta" "$OUT/round$1/sta/$corner.log"
  done
}

# Report whether a round meets setup at SS and hold at every corner
timing_met() {
  awk '$4 < 0 && $2 == "SS" { bad = 1 } $8 < 0 { bad = 1 } END { exit bad }' \
    "$OUT/round$1/sta/SS/summary.txt" "$OUT/round$1/sta/TT/summary.txt" "$OUT/round$1/sta/FF/summary.txt"
}

# Write the frozen netlist, which every round is proved against
$STAGE "$OUT/base_netlist" "$OUT/base.v" -- eco/netlist.tcl "$BASE_DB" -- \
  env ECO_DB="$BASE_DB" NETLIST_OUT="$OUT/base.v" $PNR_COMMAND eco/netlist.tcl || exit 1

# Size up the drivers of the listed ports in the first round
if [ -n "$PORT_CHAINS" ]; then
  $STAGE "$OUT/port_chains" "$OUT/port_chains.txt" -- eco/port_chain.tcl "$BASE_DB" -- \
    env ECO_DB="$BASE_DB" PORTS="$PORT_CHAINS" CHAIN_OUT="$OUT/port_chains.txt" $PNR_COMMAND eco/port_chain.tcl || exit 1
  grep -h "^port chain" "$OUT/port_chains.log"
fi

# Time the frozen base as round 0
echo "eco $LEVEL: round 0, the frozen base"
time_round 0 "$BASE_DB" "$BASE_SPEF"
last=0
db=$BASE_DB
round=1
while [ $round -le "$ROUNDS" ]; do
  dir=$OUT/round$round
  previous=$OUT/round$((round - 1))
  mkdir -p "$dir"

  # Choose the changes from the last round's reports. The pick is kept beside those reports,
  # so that it is not run again when the list comes out empty and no round follows.
  reports="$previous/sta/SS/setup.rpt $previous/sta/SS/hold.rpt $previous/sta/TT/hold.rpt $previous/sta/FF/hold.rpt"
  $STAGE "$previous/pick" "$previous/pick.txt" -- eco/pick.py $reports $CELL_LEFS -- \
    python3 eco/pick.py --setup "$previous/sta/SS/setup.rpt" --hold "$previous/sta/SS/hold.rpt" \
    --hold "$previous/sta/TT/hold.rpt" --hold "$previous/sta/FF/hold.rpt" \
    $(for lef in $CELL_LEFS; do printf -- '--lef %s ' "$lef"; done) \
    --setup-target "$SETUP_TARGET" --hold-target "$HOLD_TARGET" --out "$previous/pick.txt" || exit 1
  grep -h "^pick" "$previous/pick.log"
  chains=/dev/null
  [ $round -eq 1 ] && [ -n "$PORT_CHAINS" ] && chains=$OUT/port_chains.txt
  if [ ! -s "$previous/pick.txt" ] && [ ! -s $chains ]; then
    rm -rf "$dir"
    break
  fi
  cat "$previous/pick.txt" $chains > "$dir/edits.txt" || exit 1

  # Apply them, route, fill and extract
  echo "eco $LEVEL: round $round, $(wc -l < "$dir/edits.txt") edits"
  $STAGE "$dir/round" "$dir/round.odb" "$dir/round.def" "$dir/round.spef" "$dir/round.v" -- \
    $ROUND_INPUTS "$db" "$dir/edits.txt" -- \
    env ROUND_DIR="$dir" ${VIA_IN_PIN:+VIA_IN_PIN=$VIA_IN_PIN} ECO_DB="$db" EDITS="$dir/edits.txt" PERIOD="$PERIOD" SDC="$SDC" $PNR_COMMAND eco/round.tcl || exit 1
  grep -h "^round:" "$dir/round.log"

  # Prove the round against the frozen netlist, and count what the rounds touched so far
  $STAGE "$dir/equiv" "$dir/equiv.pass" -- "$OUT/base.v" "$dir/round.v" $EQUIV_ECO -- \
    sh -c "$EQUIV_ECO $dir/equiv_work $OUT/base.v $dir/round.v && touch $dir/equiv.pass" || exit 1
  tail -n 1 "$dir/equiv.log"
  $STAGE "$dir/count" "$dir/count.pass" -- eco/count_touched.py "$BASE_DEF" "$dir/round.def" -- \
    sh -c "python3 eco/count_touched.py $LEVEL --base $BASE_DEF --eco $dir/round.def --limit $TOUCH_LIMIT && \
    touch $dir/count.pass" || exit 1
  grep -h "^count" "$dir/count.log"

  time_round $round "$dir/round.odb" "$dir/round.spef"
  last=$round
  db=$dir/round.odb
  round=$((round + 1))
done

# Keep the last round as the ECO's result, or the frozen base where no round was needed
if [ $last -eq 0 ]; then
  echo "eco $LEVEL: no round was run, so the frozen base is the result"
  result="$BASE_DB $BASE_DEF $BASE_SPEF $OUT/base.v"
else
  result="$OUT/round$last/round.odb $OUT/round$last/round.def $OUT/round$last/round.spef $OUT/round$last/round.v"
fi
set -- $result
$STAGE "$OUT/result" "$OUT/final.odb" "$OUT/final.def" "$OUT/final.spef" "$OUT/final.v" -- $result -- \
  sh -c "cp $1 $OUT/final.odb && cp $2 $OUT/final.def && cp $3 $OUT/final.spef && cp $4 $OUT/final.v" || exit 1
if timing_met $last; then
  echo "eco $LEVEL: round $last meets setup at SS and hold at every corner"
else
  echo "eco $LEVEL: FAIL, round $last still misses timing"
  exit 1
fi
