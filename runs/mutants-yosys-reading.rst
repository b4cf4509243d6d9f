Mutants failing with no mutant applied
======================================

The mutants check simulates the RTL as Yosys reads it. Its reference run, with no mutant switched on, failed in sustained (wrong bytes from byte 697 of message 0) and in ahb (TYPE registers read back as 0 after pipelined writes), while the same bench passed on the RTL in Verilator.

Diagnosis
---------

We read the RTL with ``read_slang --keep-hierarchy``, wrote each module back as Verilog, and ran the bench with one group of units at a time taken from the Yosys version. The ingest, emit and control groups passed, except two modules:

- ``psr_edit_capture``: the 64-bit value word written into the 192-bit row buffer at ``row_buffer[64*value_words[1:0] +: 64]``,
- ``psr_core_regs``: the TYPE register write at ``type_base[8*access_index +: 8]``.

Both are part-select writes with a variable offset. Yosys turns them into a shifted mask and a part-select of the data with a negative offset, which the simulator then reads as zeros, so the written bits were lost.

Fix
---

Both writes became loops over constant slices with a decoded condition. After the change, the flattened Yosys netlist passed all eleven bench tests, and the mutants check passed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 145 s

Five mutants survived (the bars allow 4 of 30 and 6 of 20). Each is listed in the README's open items with what it changes, until a test catches it.
