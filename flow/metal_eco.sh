#!/usr/bin/env bash
# Rounds of the metal-only ECO stage. A round plans the spares, routes the
# changed nets among the start's wires and splices the routes into the
# patched layout. Spares near a violation that the router leaves go to
# other spares in the next round, a net that breaks an antenna rule runs on
# met1 and met2, a net over its slew budget after extraction takes a spare
# buffer, and a clock net whose pins the new wires push over the slew budget
# at the typical corner is kept further from them. ROUTER, RESULTS,
# START_DEF, START_PLAN, NETLIST, BINDINGS, LEF and ROUNDS come from
# flow/eco.mk.
set -euo pipefail

for list in avoid low force clocks; do
    rm -f "$RESULTS"/metal_eco_$list.txt
    touch "$RESULTS"/metal_eco_$list.txt
done
cp "$START_PLAN" "$RESULTS"/spare_plan.txt
FLOW_RESULTS="$RESULTS" ECO_START_DB="$START_DB" $ROUTER -log "$RESULTS"/metal_eco_kept.log flow/metal_eco_kept.tcl \
    > /dev/null 2>&1 || { tail -20 "$RESULTS"/metal_eco_kept.log; exit 1; }
grep '^metal eco:' "$RESULTS"/metal_eco_kept.log
ECO_SLEW_DEF="$START_DEF" ECO_SLEW_SPEF="$RESULTS"/metal_eco_start_typical.spef \
    ECO_SLEW_OUT="$RESULTS"/metal_eco_start_clock_slew.txt openroad -no_splash -no_init -threads 4 -exit \
    flow/metal_eco_clock_slew.tcl > "$RESULTS"/metal_eco_clock_slew.log 2>&1 \
    || { tail -20 "$RESULTS"/metal_eco_clock_slew.log; exit 1; }
python3 flow/eco_clock_slew.py --start "$RESULTS"/metal_eco_start_clock_slew.txt --halos "$RESULTS"/metal_eco_clocks.txt

for round in $(seq 1 "$ROUNDS"); do
    echo "metal eco: round $round"

    # plan
    python3 flow/eco_plan.py --def "$START_DEF" --lef "$LEF" --netlist "$NETLIST" --bindings "$BINDINGS" \
        --spares "$START_PLAN" --avoid "$RESULTS"/metal_eco_avoid.txt --plan "$RESULTS"/eco_plan.txt \
        --tcl "$RESULTS"/eco_plan.tcl --used-out "$RESULTS"/spares_used.txt --force "$RESULTS"/metal_eco_force.txt \
        --clocks "$RESULTS"/metal_eco_clocks.txt \
        --nets-out "$RESULTS"/eco_nets.txt > "$RESULTS"/eco_plan.log 2>&1 \
        || { cat "$RESULTS"/eco_plan.log; exit 1; }
    grep '^eco plan:\|^  [a-z0-9]* *[0-9]* *of\|^legs over' "$RESULTS"/eco_plan.log

    # route
    FLOW_RESULTS="$RESULTS" ECO_START_DEF="$START_DEF" ECO_PLAN_TCL="$RESULTS"/eco_plan.tcl \
        $ROUTER -log "$RESULTS"/metal_eco.log flow/metal_eco.tcl > /dev/null 2>&1 \
        || { tail -20 "$RESULTS"/metal_eco.log; exit 1; }
    grep '^metal eco:' "$RESULTS"/metal_eco.log | grep -v ' branches from '
    if ! grep -q '^metal eco: .* 0 violations left' "$RESULTS"/metal_eco.log; then
        test -s "$RESULTS"/metal_eco_crowded.txt || { echo "metal eco: violations away from the spares"; exit 1; }
        cat "$RESULTS"/metal_eco_crowded.txt >> "$RESULTS"/metal_eco_avoid.txt
        continue
    fi

    # splice
    python3 flow/eco_splice.py --base "$RESULTS"/metal_eco_patched.def --routes "$RESULTS"/metal_eco_routes.def \
        --changed "$RESULTS"/metal_eco_changed.txt \
        --output "$RESULTS"/eco.def > "$RESULTS"/eco_splice.log \
        || { cat "$RESULTS"/eco_splice.log; exit 1; }
    tail -1 "$RESULTS"/eco_splice.log

    # antennas and shorts
    FLOW_RESULTS="$RESULTS" $ROUTER -log "$RESULTS"/metal_eco_database.log flow/metal_eco_database.tcl \
        > /dev/null 2>&1 || { tail -20 "$RESULTS"/metal_eco_database.log; exit 1; }
    grep '^metal eco:' "$RESULTS"/metal_eco_database.log
    if grep -q '^metal eco: 0 antenna violations' "$RESULTS"/metal_eco_database.log \
        && grep -q '^metal eco: no shorts' "$RESULTS"/metal_eco_database.log; then

        # parasitics, timing and limits
        FLOW_RESULTS="$RESULTS" $ROUTER -log "$RESULTS"/metal_eco_finish.log flow/metal_eco_finish.tcl \
            > /dev/null 2>&1 || { grep '^metal eco:' "$RESULTS"/metal_eco_finish.log; \
            tail -20 "$RESULTS"/metal_eco_finish.log; exit 1; }
        grep '^metal eco: [a-z]' "$RESULTS"/metal_eco_finish.log | grep -v '^metal eco: leg '
        if grep -q '^metal eco: 0 changed nets over' "$RESULTS"/metal_eco_finish.log; then

            # clock pins that the new wires slow down
            ECO_SLEW_DEF="$RESULTS"/route.def ECO_SLEW_SPEF="$RESULTS"/metal_eco_typical.spef \
                ECO_SLEW_OUT="$RESULTS"/metal_eco_clock_slew.txt openroad -no_splash -no_init -threads 4 -exit \
                flow/metal_eco_clock_slew.tcl > "$RESULTS"/metal_eco_clock_slew.log 2>&1 \
                || { tail -20 "$RESULTS"/metal_eco_clock_slew.log; exit 1; }
            python3 flow/eco_clock_slew.py --start "$RESULTS"/metal_eco_start_clock_slew.txt \
                --change "$RESULTS"/metal_eco_clock_slew.txt --halos "$RESULTS"/metal_eco_clocks.txt \
                > "$RESULTS"/eco_clock_slew.log || { cat "$RESULTS"/eco_clock_slew.log; exit 1; }
            cat "$RESULTS"/eco_clock_slew.log
            if grep -q '^metal eco: 0 clock nets over' "$RESULTS"/eco_clock_slew.log; then
                exit 0
            fi
            continue
        fi
        for net in $(sed -n 's/^metal eco: slew over on //p' "$RESULTS"/metal_eco_finish.log); do
            awk -v net="$net" '$2 == net { print $1 }' "$RESULTS"/eco_nets.txt | head -1 >> "$RESULTS"/metal_eco_force.txt
        done
        continue
    fi
    sed -n 's/^metal eco: antenna on //p' "$RESULTS"/metal_eco_database.log >> "$RESULTS"/metal_eco_low.txt
    if ! grep -q '^metal eco: no shorts' "$RESULTS"/metal_eco_database.log; then
        echo "metal eco: shorts on $(sed -n 's/.*RCX-0572\] Net \([^ ]*\) touches metal of another net.*/\1/p' \
            "$RESULTS"/metal_eco_database.log | tr '\n' ' ')"
        exit 1
    fi
done
echo "metal eco: violations left after $ROUNDS rounds"
exit 1
