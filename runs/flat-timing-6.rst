flat-timing-6: flat timing of lane-flow-10 with the clock gates open in shift mode
==================================================================================

``flow/scripts/flat_timing.tcl`` at ``6265218`` (function mode, by
``make flat-timing``) and at ``e35910e`` (shift mode, one session a
corner), on copies of the final netlists and
parasitics that lane-signoff-10 wrote for lane-flow-10 and
part-signoff-8 for part-flow-7.
For the count before the change, the shift sessions also ran with
``FLAT_SHIFT_CASE=port``, which holds the ``scan_en`` port at 1 as the
earlier script did.

::

    mode func corner SS setup_wns_ps 56.0 setup_tns_ps 0.0 hold_wns_ps 21.9 hold_endpoints 93180 scan_si 45436 scan_si_untimed 0
    mode func corner TT setup_wns_ps 215.5 setup_tns_ps 0.0 hold_wns_ps 13.2 hold_endpoints 93180 scan_si 45436 scan_si_untimed 0
    mode func corner FF setup_wns_ps 295.6 setup_tns_ps 0.0 hold_wns_ps -0.5 hold_endpoints 93180 scan_si 45436 scan_si_untimed 0
    mode shift corner SS setup_wns_ps 400.7 setup_tns_ps 0.0 hold_wns_ps 21.9 hold_endpoints 93180 scan_si 45436 scan_si_untimed 0 shift_case pins scan_en_case_pins 45436 gate_pins_free 199
    mode shift corner TT setup_wns_ps 676.5 setup_tns_ps 0.0 hold_wns_ps 13.2 hold_endpoints 93180 scan_si 45436 scan_si_untimed 0 shift_case pins scan_en_case_pins 45436 gate_pins_free 199
    mode shift corner FF setup_wns_ps 820.7 setup_tns_ps 0.0 hold_wns_ps -0.5 hold_endpoints 93180 scan_si 45436 scan_si_untimed 0 shift_case pins scan_en_case_pins 45436 gate_pins_free 199

Every function-mode figure equals flat-timing-5's on lane-flow-9.

Shift endpoints before and after
--------------------------------

=====================  ===============  ===============  ================
shift case             hold endpoints   scan SI pins     SI pins untimed
=====================  ===============  ===============  ================
``port`` (before)      11,258           45,436           40,482
``pins`` (after)       93,180           45,436           0
=====================  ===============  ===============  ================

The counts are equal at SS, TT and FF.
With the port held, the shift sessions read hold at +34.6, +18.7 and
+7.6 ps and setup at +707.6, +860.0 and +950.9 ps (SS, TT, FF), the
figures of flat-timing-5, and the coverage guard fails::

    flat_timing: FAIL: 40482 of 45436 scan data pins have no hold check, such as {bank_n_exp0[0]$_SDFF_PN0_/SI} ...

With the leaf pins held, ``scan_en`` is at 1 on 45,436 pins through
1,721 buffers and inverters, and 199 clock gate ``SE`` pins stay free.

Shift mode now misses
---------------------

Shift mode misses hold at FF by the same 0.5 and 0.2 ps as function
mode, on the same two endpoints; both ends are registers behind clock
gates, which the earlier shift sessions did not time::

     2   12.1   11.4   27.0   84.5 ^ clkbuf_part2/Y (BUFx12_ASAP7_75t_L)
     1    1.3   10.5   15.7  234.3 ^ u_part2/u_decq.u_gate_out.u_icg/GCLK (ICGx1_ASAP7_75t_R)
                 8.7    0.4  268.5 ^ u_part2/pdec_data[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     2    1.5   15.7   30.8  299.3 ^ u_part2/pdec_data[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    1.9    8.5   15.0  322.3 v u_part2/output3646/Y (BUFx2_ASAP7_75t_R)
                             322.8   data arrival time
     1    1.5    6.1   17.8  271.9 ^ g_spine[2].u_spine.u_pdec_gate.u_icg/GCLK (ICGx5_ASAP7_75t_L)
                 9.6    1.1  310.9 ^ g_spine[2].u_spine.hub_pdec_data[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                             323.3   data required time
                              -0.5   slack (VIOLATED)

The partition's clock-to-output from its ``clk`` pin is 238.3 ps here;
its FF view gives 256.6 ps on the top level's derates, and the top
level's sessions read the path at +20.7 ps (lane-flow-10 record).
The view's arc is the longest path to the output.
The repair is lane-flow-11's ``eco_hold`` at ``132cde3``: a 26 ps
threshold on endpoints through a partition output.

Time
----

The first shift sessions set each constant during the trace of
``scan_en``'s tree and had run 15 minutes of CPU at SS when they were
stopped; the traced-first ``shift_case::apply`` of ``e35910e`` took
about 4 minutes a session.
