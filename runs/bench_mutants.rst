Bench: mutants at both levels
=============================

Sign-off's mutation check, ``signoff run --only mutants``, at the top (``signoff/kieserite.toml``) and at the tile (``signoff/kieserite_tile.toml``, tested through the top's bench). A mutant sits in one instance of the RTL, or in the tile module and so in all six copies, so an operation that the bench runs in one or two PEs lets most of them survive.

First draw at the top, 22 of 30 caught::

    note: survivor 2 (all): rtl/kieserite_alu.sv:109: u_tile_3.u_pe_0.u_alu.difference_carry stuck at 1 in '!difference_carry'
    note: survivor 15 (all): rtl/kieserite_pe.sv:68: u_tile_2.u_pe_0.u_alu_a.imm[7] stuck at 0 in '|imm'
    note: survivor 19 (all): rtl/kieserite_mul.sv:108: bit 1 of a constant inverted in 'total[31] ? MOST_NEGATIVE : MOST_POSITIVE'

The ``alu``, ``pred`` and ``loops`` runs were rewritten to run every case in all twelve PEs. The tile's draw then still left 24 of 30, on the one-hot link selects, the store operand select and operands without a predicate bit of their own::

    survived rtl/kieserite_tile.sv:294: g_row_1.select[13] stuck at 0
    survived rtl/kieserite_operand_select.sv:47: u_pe_0.u_alu_a.link_w[8] stuck at 0 ... u_pe_0.u_store.link_value
    survived rtl/kieserite_alu.sv:71: u_pe_0.u_alu.b_word[8] stuck at 1 in '|b_word'

The ``alu`` run now sends each register over every link of both rows and stores from every source, and the ``pred`` run selects immediates and load data.

.. list-table::
   :header-rows: 1

   * - Bench
     - Top, all
     - Top, control
     - Tile, all
     - Tile, control
   * - first
     - 22 of 30
     - 17 of 20
     - 24 of 30
     - 17 of 20
   * - all twelve PEs
     - 29 of 30
     - 18 of 20
     - 24 of 30
     - 17 of 20
   * - every link and store source
     - 29 of 30
     - 18 of 20
     - 29 of 30
     - 17 of 20

The bars are 26 of 30 and 14 of 20. ``doc/verification.rst`` lists the survivors that no port shows.
