Release 1.7: kernel reuse and a pipelined loader
================================================

Release 1.7 is a new layout of the 16 KB derivative, ``kieserite_16k``, that spends less of each kernel on loading contexts. Release 1.6 measured 5.062 multiplies per core cycle on the bench's ping-pong FIR against 12 within a kernel, because every START copied the slot's 96 context pairs into the tiles at 13 cycles a pair, although in ping-pong the tiles already held the kernel. The kernel controller now keeps a resident bit per slot and skips the load of a resident slot, the loader compares the other slot with the one it copies so that the two-slot recipe of the specification benefits, and a load sends one chain beat per core cycle. The function is given in ``doc/interface.rst`` (Resident kernels). The tile, its views and hashes, the pages, the ports and pin order, the outline, the clocks, the modes and the packet formats are release 1.6's.

The change is a design-time choice of the top's RTL, ``KIESERITE_REUSE``, which ``designs/kieserite_16k.json`` and ``flow/settings.mk`` set to 1 for the derivative. It selects the pipelined loader (``PIPELINED``), the comparison read of the context banks (``COMPARE``), the resident bits of the kernel controller (``REUSE``) and the order of the configuration chain's arbiter (``PARAM_FIRST``). With the choice off, release 1.4's top synthesizes to the hash recorded in ``release/v1.4/kieserite/synth.sha256``, which ``make check-release-1-4`` compares in CI and in ``make signoff``. The serial loader's registers therefore stay at module scope, since their names are part of that netlist, and drive nothing in the derivative. Release 1.6's own layout is rebuilt from its commit.

Plan
----

The figures of the plan come from two trial placements, G0 and G1 (see Runs below), which stopped at placement as the review requires.

Cells
~~~~~

The first form of the loader (G0) held two pair registers of 160 bits and filled one while the other was sent. It added 1,030 synthesized cells and 174 flip-flops to the top and brought the west region to 61.8% at placement, and it decided the next pair's reads from the chain's ready in the same cycle, so that a path from the parameter arbiter ran through the loader into the context SRAMs' enables (+0.851 ns at placement against +2.803 ns in release 1.6). The cell library has no flip-flop with an enable, so every held bit costs a multiplexer as well.

The loader now keeps one pair register and refills it word by word: a word of the next pair is read once the last beat that uses its place has left, which a register records. The reads therefore depend on registers only, and a load still sends one beat a cycle (579 cycles). On G1 the change adds:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7 (G1)
     - Plan
   * - Synthesized cells of the top
     - 15,817
     - 16,050 (+233)
     - +400 to +600
   * - Flip-flops of the top
     - 3,807
     - 3,825 (+18)
     -
   * - Synthesized cell area
     - 1,294,497 um2
     - 1,297,440 um2 (+0.23%)
     -

The plan's estimate of 400 to 600 cells (review finding K5 in ``doc/design_review.rst``) counted a second pair register, which the word-by-word refill does not need, so the count stays under that range. The resident bits, the comparison's two registers and match bit, the word flags and the counters make up the added flip-flops, less the serial loader's state and counters.

Placement
~~~~~~~~~

The context banks stand where release 1.6 put them: banks 0 and 1 (slot 0) as the west column's last pair, bank 2 as the west column's single and bank 3 as the middle column's single, with their read registers beside them. The loader has no placement constraint. On G1 its word registers stand south of the middle column, 645 to 1,038 um from the die's west edge, between the context banks' read registers (14 to 894 um) and the chain's entry registers at the strip's south end (1,046 to 1,756 um, with tile 0 at 1,814 um). The kernel controller stands at the north end of the strip (910 to 1,060 um).

Timing
~~~~~~

The comparison sits after the read registers: the two read selects feed a 32-bit comparison into a register, and that register into the match bit, so the new logic adds nothing to the context bank read, the derivative's worst path. Each class on G1 with ideal clocks, against release 1.6's placement:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.6 placement
     - G0 placement
     - G1 placement
     - Expected after routing
   * - context bank SRAM read into its read register
     - -0.047 ns
     - -0.051 ns
     - -0.042 ns
     - +0.05 ns, as release 1.6 (+0.056 ns), met by the SRAM's leaf
   * - loader registers, the comparison and the match bit
     - +1.045 ns
     - +0.444 ns (match, through the parameter arbiter)
     - +0.879 ns
     - +0.6 ns or more
   * - chain entry (``cfg_beat``), through the beat selection
     - +0.280 ns
     - +0.309 ns
     - +0.430 ns
     - +0.3 ns
   * - kernel controller and resident bits
     - +0.918 ns
     - +0.547 ns
     - +0.700 ns
     - +0.5 ns
   * - context SRAM enable and address from the loader
     - +2.803 ns
     - +0.851 ns
     - +2.410 ns
     - +2 ns

Power
~~~~~

Sign-off's power check runs the bench's workload run (``+test=workload``) on the routed netlist over the whole run, at the SDC's period of 6.0 ns. That run programs kernel A into slot 0 and kernel B into slot 1, whose context words are equal, so release 1.6 loaded twice (2,496 cycles) and release 1.7 loads once (579 cycles) and runs B resident. The window shrinks from 10,490 to 8,573 core cycles (the simulation's own count of ``clk`` cycles in each run), by 18%. Release 1.6's 79.04 mW were 44.78 mW for the six tiles, which sign-off takes at the tile's own figure whatever the window, 4.17 mW for the SRAMs and 30.10 mW for the top's own cells. The top's energy outside the removed load cycles now falls into a shorter window, so its share rises. Where the removed cycles drew only the top's clock tree (12.3 mW), the top comes to about 34 mW and the total to about 83 mW, against the goal of 84.0 mW. The figure is measured on the first routed trial and is listed as a risk.

Outline, pins and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline (5,450.80 x 1,205.82 um), the SRAM columns, the pins and their order, the grid and the clock structure are release 1.6's, and no floorplan setting changes. G1 placed the west region at 59.2% (release 1.6's placement: 59.6%, its routed top 51.2%), and the rows and the west region are each held to 62% by the floorplan check.

Risks
~~~~~

.. list-table::
   :header-rows: 1

   * - Risk
     - What is tried next if it misses
   * - Skew over all registers passes 0.3 ns: release 1.6's early-leaf step was tuned on its own netlist (0.287 ns)
     - the step's threshold measured again on this netlist; the loader's leaves are the new register leaves
   * - The chain entry falls under +0.1 ns after the clock tree (its registers stand near the clock pin, early in the tree)
     - the beat selected one cycle earlier into a register of the loader, which costs a cycle of the load
   * - Power on the workload passes 84.0 mW, since its window loses 1,917 load cycles
     - the top's registers that hold through a load or a kernel gated; the window is the workload's and stays as it is
   * - The bench's checks that expect no feeder wait, now that kernels follow each other 19 cycles apart
     - none needed: release 1.6's runs passed on the new RTL, and the ping-pong took 4,543 cycles against 4,495 expected (+1.1%)
   * - Hold on the new registers at the fast corner
     - the flow's hold repair with sign-off's fast corner, as for every register
   * - The west region passes 62% after a later RTL change (G0: 61.8% at placement)
     - the loader's area first; the outline stays release 1.6's
   * - Release 1.4's or 1.5's netlist moves with the RTL change
     - ``make check-release-1-4`` and ``make check-release-1-5`` in CI and ``make signoff``

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - G0
     - the first RTL: two pair registers of 160 bits, the next pair's reads opened in the cycle that the chain takes the last beat
     - 16,847 synthesized cells (+1,030), 3,981 flip-flops (+174); west region 61.8% at placement; match bit +0.444 ns and context SRAM enable +0.851 ns through the parameter arbiter and the loader's read decision
   * - G1
     - one pair register refilled word by word, reads opened from registers only; the comparison registered before the match bit
     - 16,050 cells (+233), 3,825 flip-flops (+18); west region 59.2% at placement; loader +0.879 ns, chain entry +0.430 ns, context SRAM enable +2.410 ns
   * - G2
     - the whole flow on G1's netlist with release 1.6's clock steps
     - flow setup +0.054 ns, hold +0.062 ns; flat timing met at both corners; skew 0.310 ns over all registers at the slow corner, over the plan's 0.3 ns: the leaves of the chain entry, the parameter table and the egress feeder, 0.03 to 0.05 ns before the median at the clock stage, came 0.12 ns before the flat top's mean
   * - G3
     - early-leaf threshold 0.03 ns before the median (was 0.05 ns); a repeated step against a rising median was tried first and stopped, since it spread the top's registers to 0.509 ns
     - top's own spread 0.237 ns, over all registers 0.304 ns: tiles 4 and 5 now set the late end, 0.05 ns late after a delay buffer of about 0.1 ns that the step took for 0.08 ns
   * - G4
     - a tile's clock delay buffer taken out again where it leaves the tile farther from the top's registers
     - skew 0.283 ns slow and 0.132 ns fast, adjacent tiles at most 0.049 ns; flat timing met at both corners; flow setup +0.042 ns, hold +0.087 ns; sign-off's slack, clocks and power checks pass: setup +0.045 ns, hold +0.082 ns, power 79.735 mW on the FIR workload

Release 1.6's 16 KB top, rebuilt from commit ``0ff66b7`` in a clone with release 1.4's tile, gave the routed hashes of ``release/v1.6/kieserite_16k/routed.sha256``.

Open
----

The release run has not been made. Release 1.7's hand-off views are not yet written to ``release/v1.7``, and ``signoff/kieserite_16k.toml`` still holds the derivative's views to ``release/v1.6``, so sign-off's rebuilt check of the 16 KB top fails until they are. Coverage and mutants of the new RTL have not been run.
