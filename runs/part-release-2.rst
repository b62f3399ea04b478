part-release-2: release bars on the partition
=============================================

``signoff run signoff/mlse_part.toml --release --out
build/signoff_release/mlse_part -j 4`` on commit ``084bfa9``, on the
partition's final databases of part-flow-5 (the layout of
``part-signoff-6``).
Top-level routing used 8 of the machine's 15 cores beside it.

Inputs
------

Every stage of the partition's build matches the committed files by
content: the stamps of make's stage rules (synthesis to ``finish``) equal
the digests of their inputs at ``084bfa9``.

Result
------

::

    SIGNOFF PASS mlse_part: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults

``release`` in ``report.json`` is true; no check was left out.
The run took 3,611 s (60 minutes).

==========  =====  ==================================================
check       items  note
==========  =====  ==================================================
slack       36     setup +51.96 ps, hold +5.25 ps
gatesim     24
bench       15     burst switch 10 cycles, 64 decisions a cycle
coverage    3      lines 326 of 326, branches 106 of 106
mutants     2      all 27 of 30 (90%, at least 85); control 17 of 20
                   (85%, at least 70)
drc         3      0 judged markers on 51 of the die's 253 windows
ir          2
==========  =====  ==================================================

The earlier release run ``part-release-1`` was stopped by hand after
its gate-level check, for memory beside the top level's sign-off.
