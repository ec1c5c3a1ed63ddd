Runs d0g-2 and d0g-3: the thinnest hold end
============================================

1. Run d0g-2, a wider ECO margin
--------------------------------

Run d0g-1 left +1.6 ps of hold slack at FF in the shift mode, on rx_rst_n
into lane 0's reset synchronizer, where the ECO had mended every end
under 2 ps on its own extraction. Run d0g-2 redid the ECO and finish
stages of run d0g-1's routed database with the ECO's hold margin at 5 ps
(FRP_ECO_HOLD_MARGIN), and the sign-off command ran in full on the result
(``-D layout=`` a scratch build, out frp-d0-1g25.d0g-2).

The ECO mended 2 functional and 34 shift ends under 5 ps, and the
functional hold slack at FF rose from +7.6 to +10.1 ps. The shift end
stayed at +1.6 ps: it was not among the ECO's ends under 5 ps at all.

2. Cause
--------

A one-corner timing session at FF on run d0g-2's ECO database, which
reads the extraction ahead of the SDC, read the end at +2.1 ps. The ECO's
sessions read the SDC first and the extraction after it. The shift
mode's tester budget is counted from the register nearest the mean clock
arrival of scan_clk, and on unloaded wires the SDC picks another
register, whose clock arrives several ps later. The sign-off command
reads the extraction first, as the check session does, and agrees with it
to 0.5 ps.

The two-corner session is not the cause: a hold round at FF alone with
the SDC read first found no end under 5 ps either.

3. Run d0g-3, a hold round on the extracted wires
-------------------------------------------------

The ECO stage takes a setting, FRP_ECO_HOLD_CORNERS, that adds a round
for each corner named and each mode, after the two usual rounds, in a
session of that corner alone that reads the SDC again once the extraction
is loaded. Every other build leaves the setting empty, and its ECO runs
exactly as before. Run d0g-3 redid the ECO of run d0g-1's routed database
with the margin of 5 ps and a round at FF::

    mode shift, constraints constraints/frp_shift.sdc, extracted parasitics .../eco/frp_eco.spef
    ends under 0 ps of setup or 5 ps of hold slack before the ECO: 1
      ff  min        2.1  gen_lane[0].u_lane_rx.u_lane_reset_sync.stage1_q$_DFF_P_/D
    cells added, resized or moved: 2, nets routed again: 4

The functional round at FF found no end under 5 ps.

4. Not checked
--------------

The other builds' ECOs read the SDC ahead of the extraction as well, and
their thinnest shift hold ends (D0: +5.1 ps at SS on scan_in[19]) may
share the cause. Their layouts are released and are left as they are.
