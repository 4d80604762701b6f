#!/bin/sh
# The views' read-back in a copy of the project, without a sign-off run to compare with.
# The faults check runs before the sign-off's netlist is copied into the views, so the
# read-back takes the views' own netlist, which is proved equal to it.
set -e
handoff=${FAULT_HANDOFF:-build/handoff}
work=${FAULT_VIEWS_WORK:-build/views-work}
flow=${FAULT_FLOW:-build/flow}
for file in plrx_chip.v plrx_chip.pg.v; do
    [ -s $handoff/netlist/$file ] || cp $work/$file $handoff/netlist/$file
done
scripts/read_views.sh $handoff build/views-check-fault 3 none $flow/finish/bond_pads.json
