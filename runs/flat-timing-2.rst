flat-timing-2: flat timing of the gap RTL's layout
==================================================

``make flat-timing`` at ``6740bde`` (both modes, SS, TT and FF, one
session a mode and corner) on the final netlists and parasitics that
``lane-signoff-4`` and ``part-signoff-5`` wrote.

Function mode
-------------

::

    mode func corner SS setup_wns_ps 37.7 setup_tns_ps 0.0 hold_wns_ps 17.8
    mode func corner TT setup_wns_ps 244.1 setup_tns_ps 0.0 hold_wns_ps 13.1
    mode func corner FF setup_wns_ps 304.5 setup_tns_ps 0.0 hold_wns_ps 2.0

Setup and hold are met at every corner in function mode.
flat-timing-1 (the layout before the gap change) had hold -4.7 ps at FF
on four spine registers into ``u_part0`` and three ``dec_data`` paths;
the partition views without input drivers and with derated input
constraints let the top's ECO repair them.
The flat FF hold of +2.0 ps equals sign-off's hierarchical figure.

Shift mode
----------

The shift-mode sessions ran in a later session, at ``7676304``, with
``flow/scripts/flat_timing.tcl`` one session a corner, on copies of the
same final netlists and parasitics (the partition's whole run was
writing its own folder again at the time):

::

    mode shift corner SS setup_wns_ps 881.3 setup_tns_ps 0.0 hold_wns_ps 35.2
    mode shift corner TT setup_wns_ps 978.5 setup_tns_ps 0.0 hold_wns_ps 19.8
    mode shift corner FF setup_wns_ps 1035.5 setup_tns_ps 0.0 hold_wns_ps 7.8

Setup and hold are met at every corner in shift mode as well.
