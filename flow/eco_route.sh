#!/bin/sh
# Detailed routes of the ECO's touched nets: each attempt of flow/eco_route.tcl runs in an
# openroad process of its own, at most ECO_ROUTE_ATTEMPTS of them, and the first clean one
# writes 7_eco.odb. With no hold chains flow/eco_apply.tcl has written 7_eco.odb already and
# there is nothing to route. Attempts that leave violations stop the flow with the last
# database kept as 7_eco_failed.odb.
set -e
build=${BUILD_DIR:?}
openroad=${OPENROAD:-openroad}
if [ -f "$build/7_eco.odb" ]; then
  echo "eco: no hold chains, nothing to route"
  exit 0
fi
if [ ! -f "$build/7_eco_placed.odb" ]; then
  echo "eco: neither 7_eco.odb nor 7_eco_placed.odb in $build" >&2
  exit 1
fi
cp "$build/7_eco_placed.odb" "$build/7_eco_current.odb"
attempt=1
while [ "$attempt" -le "${ECO_ROUTE_ATTEMPTS:?}" ]; do
  log=$build/logs/7_eco_route_$attempt.log
  echo "eco: route attempt $attempt > $log"
  if ! ECO_ATTEMPT=$attempt "$openroad" -no_init -exit flow/eco_route.tcl > "$log" 2>&1; then
    tail -20 "$log" >&2
    exit 1
  fi
  grep '^eco:' "$log" | cut -c1-300
  if [ -f "$build/7_eco.odb" ]; then
    rm -f "$build/7_eco_current.odb"
    exit 0
  fi
  attempt=$((attempt + 1))
done
mv "$build/7_eco_current.odb" "$build/7_eco_failed.odb"
echo "eco: no clean route in $ECO_ROUTE_ATTEMPTS attempts; the last database is $build/7_eco_failed.odb" >&2
exit 1
