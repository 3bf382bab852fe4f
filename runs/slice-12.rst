Setup repair at placement (slice-11, slice-12)
==============================================

Up to slice-10 the flow repaired only slew and load before the clock tree,
and the slice missed setup by 47.6 ps after placement. Its worst paths were
the 8-bit ripple adders of U4 (``P_new = sat8(Q + R_new)``) and S8
(``Q = sat8(P - R)``), seven RVT ``FAx1`` carries of about 53 ps each.

``flow/scripts/repair_place.tcl`` now runs after legalization, as the
detailed placement step's closing hook. It repairs setup against the SDC's
derates and uncertainty, legalizes again, and then counts the SLVT cells.
The run fails if they exceed ``SLVT_LIMIT_PERCENT`` (20% in
``flow/slice/config.mk``, under the project's limit of 35%), because the
repair itself has no bound on threshold voltages.

The adders close by sizing and threshold voltage alone, so the RTL and the
synthesis settings were left as they are. On slice-19 the same chain in U4
reads::

  u_message._12854_/CON (FAx1_ASAP7_75t_L)   42.7  168.9
  u_message._12855_/CON (FAx1_ASAP7_75t_L)   37.8  206.7
  ...
  u_message.posterior[376]$_DFF_P_/D              626.1   52.6 (MET)

and S8 (``u_minimum.variable[279]``) meets by 47.4 ps. Of the 1,544 full
adders, 811 are now LVT and 158 SLVT. On slice-28 U4 is the worst path
after placement, at 29.9 ps, and S8 meets by 49.4 ps.

slice-11 repaired without a list of barred cells, because the detailed
placement step sets none of its own. The repair then used the platform's
barred ``xp5`` cells (``MAJIxp5``). The hook now sets ``DONT_USE_CELLS``
before it starts.

========  =================  ==================  ===========  =========
run       WNS (ps)           TNS (ps)            SLVT share   instances
========  =================  ==================  ===========  =========
slice-10  -47.6 (-131.4)     -1,143 (-3,371)     --           71,024
slice-11  +50.6 (-977.4)     0 (-5,374)          11.2%        71,784
slice-12  +47.8 (-221.0)     0 (-888)            4.3%         71,661
========  =================  ==================  ===========  =========

Figures in brackets are after the global route. On slice-12 the worst of
them was a detour, not logic: ``u_forward_fine`` paths with 100 to 180 ps
per gate, on nets that crossed check bank 1 on a crowded M6. That is the
subject of ``slice-28.rst``.

Hold was not repaired (-9.6 ps with ideal clocks), since the flow repairs
hold only after the clock tree. The current netlist has 4.7% SLVT cells,
and the share stays near that because the repair also moves cells with
slack to higher thresholds.
