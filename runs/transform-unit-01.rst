transform-unit-01: unit bench of the forward transform
======================================================

Run: ``make transform-unit`` on commit ``0d55807`` (Icarus Verilog 13, 6,000 cycles of 1 ns, about 2 s a run).

What it answers: the sign-off's mutant check counts one survivor, the lost reset of ``coefficient_valid`` in
``forward_transform``. The sign-off's bench sees only the top's ports, where that change never shows (README,
Function). The unit bench ``tests/transform_unit/transform_unit_tb.sv`` drives the transform's own ports: groups of
four contiguous words with gaps of 0 to 3 cycles, and core resets of 1 to 3 cycles about one time in 150 cycles,
mid-group and mid-pipeline. In every cycle it checks ``block_valid`` and ``block`` against the words it drove,
``coefficient_valid`` four cycles after ``block_valid`` and low after every edge in reset, the coefficients against
the Hadamard transform of the specification ("Forward transform") computed from the samples, and that the
coefficients change only after an edge with a column valid or in reset.

``tests/transform_unit/run.sh`` runs it on ``rtl/`` and then on a copy in which ``coefficient_valid`` loads
``column_valid`` in reset too. It passes only if the first run passes, and the second fails with an error on
``coefficient_valid`` after an edge in reset.

Output::

    == rtl
    TRANSFORM UNIT blocks 2152, coefficient sets 2108, resets 33 (12 with a column valid), errors 0
    TRANSFORM UNIT PASS
    == coefficient_valid without reset
    ERROR cycle 1: coefficient_valid x, expected 0, after an edge in reset
    ERROR cycle 542: coefficient_valid 1, expected 0, after an edge in reset
    ERROR cycle 1390: coefficient_valid 1, expected 0, after an edge in reset
    ERROR cycle 1437: coefficient_valid 1, expected 0, after an edge in reset
    TRANSFORM UNIT CHECK PASS

The copy without the reset failed with 13 errors, all on ``coefficient_valid`` after an edge in reset (the first at
the first reset, where the register still held an unknown value).

Other changes to a copy of ``forward_transform.sv``, each run once through the same bench and not kept in the check:
the reset of ``column_valid`` removed, ``right_turn`` stuck at 0, the coefficient gate's enable held at 1, and the
sign of one row difference term inverted each failed it. The gate's enable without its reset term (``column_valid``
alone) passed: the coefficient register then keeps its value in reset instead of loading the pipeline's data, which
no valid exposes, and the specification states nothing about the coefficients in reset.

Not covered here: ``test_enable`` is held at 0, so the gate's scan path is left to the scan shift simulations.
