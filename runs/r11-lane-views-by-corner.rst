r11: lane views from the lane's extraction at each corner
=========================================================

The lane's timing views had been written from the flow's own extraction of the routed
lane, one file at nominal RC with a 2 ohm estimate for every via, read at all three
corners. Views written from an extraction at each corner (capacitance at 1.12 and 0.88 of
nominal, the kit's via resistances, as the hand-off's parasitics) differed by up to
0.179 ns at the slow corner (``mbist_done`` clock-to-output) and 0.047 ns at the fast one
(hold at ``hyp_data[11]``, stricter). The lane's views are now written from those
extractions, the top was laid out again against them, and the hand-off carries the same
views.

==============================  ==============  ==============
figure (top)                    r10             r11
==============================  ==============  ==============
setup, sign-off timing groups   +0.565 ns       +0.595 ns
hold, sign-off timing groups    +0.030 ns       +0.038 ns
flat setup, slow                ..              +0.428 ns
flat hold, fast                 ..              +0.007 ns
longest scan link               175.0 um        187.0 um
longest chain over the mean     +1.5%           +1.1%
shift simulation, 20 chains     pass            pass
==============================  ==============  ==============

The sign-off figures come from the logic, timing and layout groups of the sign-off command
(``--only``); the flat figures from ``make final-margins`` on that run. The flat worst hold
is a port path, ``bus_in[137]`` to ``u_bus_stage1.q[137]``, in every mode at the fast
corner. The lane's layout did not change (its DEF is identical to r08's).

CI placed the top against the placed lane's views, which gave a different placement: there
``u_max0``'s access row lay 190 um from the nearest centre flop and the chain check found a
221.5 um link. CI now routes the lane and writes its views first, as ``make layouts`` does,
and its placed top is the one that the final layout grows from (longest link 187.0 um at
placement).
