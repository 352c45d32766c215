Bank size from the first synthesis
==================================

The specification plans about 50,000 cells and lets the bank size ``ENTRIES`` lie between 6 and 10. The first full synthesis was run with ``flow/1_synth.tcl`` (LVT, SS, ``abc -D 1111``) on the complete RTL at three bank sizes, changing only ``ENTRIES`` in a scratch copy of the package.

.. list-table::
   :header-rows: 1

   * - ENTRIES
     - entries
     - cells
     - flip-flops
     - cell area (um2)
   * - 6
     - 36
     - 46,443
     - 6,485
     - 7,274
   * - 7
     - 42
     - 54,514
     - 7,662
     - 8,323
   * - 8
     - 48
     - 65,563
     - 8,988
     - 9,593

The matrix grows with the square of the entry count, so one step of ``ENTRIES`` moves the block by 7,000 to 11,000 cells. Six entries per bank comes nearest the plan (3,557 cells under it, against 4,514 over it at seven), and the package now sets ``ENTRIES = 6``. It also shortens the wakeup-select loop, whose reductions and age select scale with the entry count.

About 830 of the cells are tie cells on the payload macros' write masks, which are held at all ones, and about 3,700 are buffers from mapping. The counts are before scan replacement, placement repair and the clock tree.
