#!/bin/sh
# post-route rounds, one openroad process a step; $1 collects the steps' logs
set -e
log=$1
out=$POST_ROUTE_OUT
rm -f "$out"/round* "$out"/done
: > "$log"

run_step() {
  script=flow/post_route_run.tcl
  case $1 in
    global) script=flow/reroute_run.tcl input=$out/round$2.edited.odb result=$out/round$2.global.odb ;;
    detail) script=flow/reroute_run.tcl input=$out/round$2.global.odb result=$out/round$2.odb ;;
  esac
  POST_ROUTE_STEP=$1 POST_ROUTE_ROUND=$2 REROUTE_STEP=$1 REROUTE_INPUT=$input REROUTE_RESULT=$result \
  REROUTE_OUT=$out REROUTE_TAG=round$2. REROUTE_DRC=$out/round$2.drc.rpt REROUTE_ARGS="$POST_ROUTE_ROUTE_ARGS" \
    openroad -exit -no_splash -threads "$POST_ROUTE_THREADS" $script > "$out/$1$2.log" 2>&1 \
    || { cat "$out/$1$2.log" >> "$log"; tail -30 "$out/$1$2.log"; exit 1; }
  cat "$out/$1$2.log" >> "$log"
}

last=0
round=1
while [ "$round" -le "$POST_ROUTE_ROUNDS" ]; do
  run_step round "$round"
  if [ -f "$out/done" ]; then
    break
  fi
  run_step global "$round"
  run_step detail "$round"
  last=$round
  round=$((round + 1))
done
run_step select "$last"
