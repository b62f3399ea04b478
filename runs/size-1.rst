size-1: the size check at both levels under the locked planned cells
=====================================================================

``signoff run signoff/mlse_part.toml --only size`` on the netlist of
``make synth-part`` (inputs unchanged since commit ``190341d``), with the
locked limits that set ``cells`` to the requirements' 23,000 a partition
and 12,000 at the top level.
The check allows 1.5 times ``cells`` in the synthesized netlist, buffers
and tie cells aside.

::

    OPEN  size         1 of 2 items passed, 17 s
            fail cells: 58551 cells (at most 34500), buffers and ties aside; 23000 planned
    figures: synth_cells=63101

=========  =======  ======  ==============  ===========  =========
level      planned  bar     counted cells   all cells    registers
=========  =======  ======  ==============  ===========  =========
mlse_part  23,000   34,500  58,551          63,101       8,768
=========  =======  ======  ==============  ===========  =========

The miss stands as the row ``mlse_part:size`` in ``signoff/pending``.
The lane's run needs the partition's final views, which the rebuild of
this machine had not yet written.
