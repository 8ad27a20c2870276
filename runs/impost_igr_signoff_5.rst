impost_igr sign-off, run 5
==========================

The DRC deck alone (``signoff run signoff/impost_igr.toml --only drc -j 8``) on the layout of routing
run 5 (``build/impost_igr/final``, RTL of 69731ac), at commit fb42257. It ran on 332 of the die's 1,656
windows of 10 um, as the command draws them, in 3,513 s. Verdict: SIGNOFF PARTIAL, drc open.

Two rules failed, both in the supply stacks from M6 to M9 and nowhere else::

    fail rule/M7.W.2: 839 of 'Max. horizontal width of M7 : 640nm' at (202.05, 130.11) ...
    fail rule/V6.S.1-2-3: 9286 of 'Min. spacing between V6 : 45nm' at (202.53, 130.23) ...
    note: 232869 markers lie in 19 rules that stock blocks break too, and are not judged

The stacks' M7 pads were 1.514 um wide, and pdngen drew their V6 cuts as 288 nm bars 34 nm apart. The
grid of routing run 7 has neither: M6 lands on 0.544 um M7 straps through square cuts at a 78 nm pitch.
V7.M8.AUX.2, which sign-off run 1 had failed, is now among the rules that stock blocks break too.
