flat-timing-4: flat timing of lane-flow-8 after eco_skew, hold missed at FF
============================================================================

``make flat-timing`` at ``6c0ddb4`` on the outputs of the sign-off run
lane-signoff-7 (netlists and sign-off's extraction of both levels), one
OpenSTA session a mode and corner.
The sessions of ``shift`` at TT and FF had not ended when the machine
was shut down at about 09:40; their figures are missing, and the build
folder with every report was lost.
The figures below are the summary lines read during the run.

Result
------

==========  ======  ====================
mode        corner  hold slack
==========  ======  ====================
func        SS      +19.7 ps
func        TT      +4.9 ps
func        FF      -11.0 ps (miss)
shift       SS      +24.1 ps
shift       TT      not ended
shift       FF      not ended
==========  ======  ====================

Flat timing is not met: ``func`` misses hold at FF.

Failing paths
-------------

- ``scan_in[k]`` to the heads of the top level's chains; the worst is
  ``scan_in[2]`` to ``u_wdist.g_link[1].data_q[97]/SI``, -11.0 ps.
- ``smp_data`` to ``u_ingest.port_data``.

Cause
-----

Port budgets count from the mean clock arrival at the registers.
The flat SDC takes as reference the register nearest the mean of all
flat registers, the partitions' included; those arrive earlier than the
top level's, so the reference at FF stands at 305.0 ps against a mean of
348.0 ps for the top level's clk registers alone.
An input's hold check is therefore about 40 ps harder in flat timing
than in the top level's own sign-off, which times the partitions by
their models.
The tree of lane-flow-8 also arrives about 17.6 ps later at FF than that
of lane-flow-7, whose flat timing (flat-timing-3) met hold with +2.2 ps.

Fix
---

The top level's hold repair on input paths must read the reference that
flat timing reads.
That change has not been made; the miss is open under the top level's
closure.
