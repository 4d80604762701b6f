#!/bin/sh
# The views' read-back in a copy of the project, without a sign-off run to compare with.
# The faults check runs before the sign-off's netlist is copied into the views, so the
# read-back takes the views' own netlist, which is proved equal to it.
set -e
for file in plrx_chip.v plrx_chip.pg.v; do
    [ -s build/handoff/netlist/$file ] || cp build/views-work/$file build/handoff/netlist/$file
done
scripts/read_views.sh build/handoff build/views-check-fault 3 none build/flow/finish/bond_pads.json
