Revision 1.1: the ECO on release 1.0's routed top
==================================================

Revision 1.1 limits the solver's state to 0.5 to 2.0, adds ``STATUS.gain_limit`` and reads
``ID`` 0x4245_0101. It is made as an ECO: the locked sources of release 1.0 stay as they are,
``eco/revision-1.1.patch`` is applied to a copy, the copy is synthesized, and ``eco/eco.tcl`` takes
the difference into the routed database of 1.0 (``build/beatrice/final.odb``). This record covers
the tries on the build of this session, from commit e9931a2 to db4bb2b, with 8 threads. The whole
sign-off of the result from a clean checkout is run eco-1.1-2.

The start
---------

The first step rebuilt release 1.0 at both levels after the synthesis script gained
``SYNTH_PERIOD``. The final DEF of the top (md5 ``3a83b2dd09e503edac26470a8875ee18``), the
partition's final DEF and the top's final netlist came out byte for byte equal to the build behind
the 1.0 views (clean checkout of 4c6eac5). So the start that make rebuilds is release 1.0's.

How the patch is found
----------------------

``eco/cone_patch.py`` reads the routed netlist of 1.0 and the netlist synthesized from the patched
RTL. Register outputs, macro outputs and input ports get the same random words in both (4,096
patterns), and every net gets the word of its logic. An input of a register, clock gate or macro,
or an output port, whose words differ is changed. The inputs whose words agree are then proved
equal with an SMT solver, because a difference can hide where random words never go. The changed
inputs take their cones from the new netlist, walked back to nets for which the routed netlist has
a twin. Every twin is proved equal too, and a pair that the solver does not prove is banned and the
patch built again. A routed cell that drives one changed input alone and has the same function as
the new driver is kept and only its differing pins are moved (rewired). Routed cells that then
drive nothing are dead. Where the patch adds more loads to a routed net than the fan-out limit of
8, the new loads move to another proved twin or to buffers of their own.

``eco/eco.tcl`` creates the new nets and cells, connects the rewired pins, and frees the dead cells.
Each new cell starts at the mean place of its pins. A dead cell of the same kind within 60 um of
that place takes the new cell's connections in place, and the rest are legalized with every start
cell locked. The new flop ``u_pix_regs.status[8]`` is a padded scan flop on the clock, reset and
scan enable of ``status[0]``, and follows it in chain 9. The new cells are sized for setup with
every start cell held, the changed nets are routed again (fill gives way and is put back), and a
repair of slew and load on the routed wires follows, again with every start cell held.

Tries
-----

Slack is the worst setup slack at the slow corner on extracted wires, from the ECO's own report.
Cells added counts the patch's cells and the new flop, without fill.

.. list-table::
   :header-rows: 1

   * - Patch
     - Cells added
     - Setup (ns)
   * - Synthesis at the SDC's clock, every twin taken
     - 209
     - -0.72
   * - The same, new cells sized (start cells held)
     - 209
     - -0.52
   * - Synthesis at 6.0 ns, every twin taken
     - 277
     - -1.33
   * - 6.0 ns, twins at most 6 levels deeper than the new net
     - 320
     - -0.52
   * - 6.0 ns, at most 8 levels deeper
     - 310
     - +0.20
   * - 6.0 ns, at most 10 levels deeper
     - 306
     - +0.06
   * - 6.0 ns, at most 14 levels deeper
     - 279
     - -1.41
   * - 8 levels, dead cells reused within 30 um, fan-out buffers
     - 300
     - +0.27
   * - 8 levels, dead cells reused within 60 um, fan-out buffers
     - 276
     - +0.15
   * - As above with all inputs and twins proved, sizing and the slew repair (the committed settings)
     - 280
     - +0.25

The first patch missed setup at ``u_gain_solver.state[0]`` by 0.72 ns. Its path is the routed adder
of the update stage, which release 1.0 built as a ripple chain where it had slack (``_11447_`` at
8.39 ns), and the limit's compare and select behind it (5 cells, 1.7 ns). Sizing the new cells alone
gained 0.2 ns. So the patched RTL is synthesized for a 6.0 ns period, which gives a faster adder in
the new netlist, and the patch takes no routed twin with more than 8 logic levels behind it than the
new net has, so that the compare uses the new adder's sums and the per-bit selects keep the routed
ones. Fewer levels built too much anew (320 cells), more kept the slow sums (-1.41 ns). Reusing dead
cells in place brought the count under 300.

Faults found on the way
-----------------------

- Equivalence of the first patched netlist with the patched RTL failed on ``gain[15]``, ``[31]``,
  ``[47]`` and ``[63]``: the new gain's top bit differs from 1.0's only for a sum over 2^24, which
  random words never reach, so those inputs were not seen to change; ID's bit 0 is read only at
  address 0x0000, a 16-bit decode that the words never reach either. Since then every input whose
  words agree is proved: 17,385 proved equal, 5 not (these 5), and those are patched.
- Of the 267 twins that the words matched in the first proof round, 2 were not proved equal. Banned,
  they gave way to others, of which some again failed; the patch stood after 6 rounds.
- Sign-off's electrical check (run signoff-eco-try1, stopped after it) found 15 ``ahb_haddr`` ports
  wired straight to new cells of the ID decode: the patch had taken the port nets as twins. Input
  ports are no longer twins, so the new cells read the port buffers.
- The same run failed ``frozen`` on 534 fill cells in the except list that match no change: sign-off
  does not count fill as placement. The list now holds the 72 removed cells and the new flop.
- The slew repair after routing found ``eco_24`` (a NOR4 of the ID decode) driving 465 um to
  ``eco_25`` at 3.00 ns against 2.51 ns, and added 4 buffers.

Result on this build
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Revision 1.1
   * - Setup, slow (ns)
     - +0.48
     - +0.25
   * - Hold, slow and fast (ns)
     - +0.34, +0.13
     - +0.34, +0.13
   * - Cells added, removed, moved, resized (sign-off's frozen figures)
     -
     - 280, 72, 0, 0
   * - Nets routed again (sign-off's figure)
     -
     - 892
   * - Router violations, antenna nets
     - 0, 0
     - 0, 0

``signoff run --only frozen,electrical,goals,rebuilt`` (run signoff-eco-try2) passed frozen (7 of
7), electrical (19 of 19) and rebuilt. Its goals check had only the frozen figures in a partial run.
The ECO's final netlist is equivalent to the patched RTL (``make equiv-eco``, mode replace, Lean
certificate accepted), and its synthesized netlist too (``make equiv-eco-synth``).

The edit changes cells and wires. New, removed and reused cells and the fill around them change the
base layers, and the rerouted nets and the new cells' pins change Metal1 to Metal5 and Via1 to Via4
(wire segments in the final DEF: Metal1 76,355 to 77,034, Metal2 185,003 to 188,029, Metal3 81,841
to 84,235, Metal4 35,025 to 36,444, Metal5 9,069 to 9,424). TopMetal1 and TopMetal2, which carry
only the grid, are unchanged.
