First synthesis and the row count
=================================

The first synthesis of the complete RTL at ``ROWS`` = 4 (commit fb522ea) gave 162,012 cells and
47,033 registers. That is twice the planned 80,000 cells and well past the 110,000 cells that the
sign-off command fits on this machine in one level, so the row count was set by this run, as the
plan allows.

.. list-table::
   :header-rows: 1

   * - ``ROWS``
     - Cells
     - Registers
     - Macros
     - Cell area (um2)
   * - 4
     - 162,012
     - 47,033
     - 26
     - 36,735
   * - 2
     - 99,097
     - 31,853
     - 14
     - 23,580

Three rows would give about 130,000 cells, so two rows come nearest the planned size. The sustained
rate does not depend on the row count (the cycle model gives 3.92 digests a cycle at two rows).

Where the cells go at two rows (commit 3ff1e50):

.. code-block:: text

   unit                  cells  registers  memories
   collector             25858      11410         0
   g_row[0]              22503       5517         6
   g_row[1]              22503       5517         6
   dispatch               7631       1391         0
   candidate_table        5404       1013         2
   report                 3208       1201         0

The collector holds the key buffers (16 slots of four 110-bit keys) and one slot FIFO per row, which
the 16-slot window needs. It is a quarter of the block and the first place to look if the size must
come down: a running minimum per slot in place of the per-row FIFOs would save about 1,500 registers
at two rows. That change was not made.

Synthesis slack at this point (-888 ps) is from unbuffered nets, such as one NAND gate driving 32
write-mask pins of a bank macro. Buffering is left to the placement repair, so the figure is not
used to judge timing.
