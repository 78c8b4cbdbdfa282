=====================================================
Roll-in proofs: the policy lock against release 1.4
=====================================================

Release 1.4 (commit bdc587b) shipped the policy lock as a metal-only ECO. Its RTL
patch, eco/policy_lock_rtl.patch, marks a guarded word in the address phase with
a register of its own (``locked_address``, set from ``!ahb_haddr[13] ||
ahb_haddr[2]``) and gates every write in the data phase with ``lock &&
locked_address``. Commit ba3119c puts the lock into rtl/noc_control.sv as a
data-phase decode gate (``guarded_write``) on the POLICY, POLICY_ALL and
EPOCH_PERIOD writes, with no mark register. ``make rollin-proofs`` shows that
main's top behaves as release 1.4 does.

Proofs
======

Every proof compares ``noc_top`` with the tiles and PHYs as boxes, in functional
mode (``scan_en`` and ``test_mode`` held at 0), from the fabric reset. The
checker's mode proves that each run of the candidate from reset is a run of the
golden from some power-up. The RTL proof runs both ways, so it proves the two
descriptions equal.

.. list-table::
   :header-rows: 1
   :widths: 14 24 30 16 16

   * - Target
     - Golden
     - Candidate
     - Result
     - Proof time
   * - ``rollin-rtl``
     - main's rtl/
     - release 1.4's rtl/ with the patch
     - EQUIVALENT
     - 1.5 s
   * - ``rollin-rtl-reverse``
     - release 1.4's rtl/ with the patch
     - main's rtl/
     - EQUIVALENT
     - 1.5 s
   * - ``rollin-eco``
     - main's rtl/
     - release 1.4's ECO netlist, rebuilt (``eco/noc_top_eco.v``)
     - EQUIVALENT
     - 6.1 s

Each proof compared 5,237 points (603 outputs, 66 register words and 4,568 box
pins), and the checker's certificate was accepted. The equivalence tool takes no
word-level cells in a candidate, so an RTL candidate is written as the checker's
reference and lowered to generic gates (tools/README.rst, Equivalence settings).
The lowering leaves undefined bits in each design, which are tied to 0. They
all come from the violation log's read of its oldest record (rtl/noc_control.sv,
line 341, ``oldest <= entry[log_head + 4'(log_pop)]``). The reference writes
that read as a shift of the 1,024-bit log (16 entries of 64 bits, line 304) by
the index times 64, a 10-bit amount. Lowered, the shift takes four stages, by
64, 128, 256 and 512 bits, and each stage fills the bits that it brings in from
past bit 1,023 with undefined values, 960 in all.

The index never passes the end of the log. ``log_head`` is 4 bits wide (line
275), and the sum with ``log_pop`` is cast to 4 bits, so it wraps at 16 and is at
most 15. The shift is then at most 960 bits, and output bit 63 reads bit 1,023
at the most. No undefined bit reaches ``oldest`` for any value of the index, so
tying them to 0 changes nothing that the proof compares.

The proof script reports 3,840, because it counts four bits for each
hexadecimal digit and the lowering writes every such bit as ``1'hx``. Lowering
noc_control alone the same way (the checker's reference, then the generic
mapping) gives the same 3,840 from 960 constants, all in that one shift.

.. code-block:: text

   equiv: noc_top: EQUIVALENT in 6.1 s, 5237 points compared (603 outputs, 66 register words, 4568 box pins), 2922 stores in the netlist, 0 differences
   equiv: noc_top: assumes inputs held at constants: scan_en=0, test_mode=0
   equiv: noc_top: assumes the run starts from a reset, no tick of any clock counted: fab_rst_n=0
   equiv: noc_top: assumes the golden powers up in whatever state serves
   equiv: PASS noc_top: equivalent to the RTL

Reset start and the mark's hint
===============================

The mark register has no partner in main's RTL. After any clock edge it holds
``!data_address[13] || data_address[2]``, since both registers load from the same
address bits and the reset loads 1 and 0. At power-up it holds any value, and a
power-up with the lock and the mark set drops a CTRL write in the data phase that
main's RTL takes. The relation therefore holds only once the fabric reset has
acted, and every proof starts from ``fab_rst_n`` asserted. With several clocks
the checker counts no clock tick of the reset, so the first state is the one
that the reset's asynchronous clear gives: the synchronizer's stages are cleared
and ``rst`` is asserted. The relation is stated for the states in which the
synchronizer has released the reset.

The checker's search found no relation for the mark by itself, so tools/hints/
states it (one ``inv`` line per role of the patched design). The checker proves
each hint before it uses it, and the pass line names none of it as an
assumption. A hint whose operators were grouped wrongly (``mark == ~high | low``)
gave no answer, as a false one must.

In the ECO netlist the 19 spare flops that the ECO left unused have no partner
either. Nothing reads them, and from reset they need no constraint: the ECO proof
passed with them unpaired.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Run
     - Result
     - Checker's diagnosis
   * - RTL, from reset, no hint (wall 900 s)
     - exit 2, 665 s
     - registers without partner: ``u_control.locked_address_reg``; no relation found
   * - ``noc_control`` alone, from reset, no hint
     - exit 2, 600 s
     - the same, also with the reset's ticks counted on each clock and with unset registers chosen after reset
   * - ECO netlist, from reset, no hint (wall 1800 s)
     - exit 2, 1268 s
     - 246 outputs differ only under a pairing by names, with no trace; 19 spare flops and the mark without partner
   * - RTL, with the hint, no reset (``ROLLIN_RESETS=``)
     - exit 2, 145 s
     - ``u_control.locked_address_reg`` without partner; no relation found
   * - ECO netlist, with the hint, no reset (``ROLLIN_RESETS=``)
     - exit 2, 37 s
     - 20 registers without partner: the mark (``spare_ahb_decode_sdfh_25``) and the 19 unused spare flops
   * - all three, with the hint, from reset
     - exit 0
     - see Proofs

The two runs without reset were made with ``make rollin-rtl`` and ``make
rollin-eco`` with ``ROLLIN_RESETS=`` and ``EQUIV_WALL_S=600``. A first try of the
RTL one stopped when the machine's disk was full, and was run again. The runs
without the hint were made by hand with the same jobs before the hints existed.

Release build
=============

``make rollin-release-check`` compares the two commits. From f290676 to bdc587b
only the README, doc/specification.rst, mk/flow_eco.mk, runs/ and signoff/pending
change, and ``make -n -B flow eco`` in an empty build gives the same 262 command
lines at both commits once the source folder's path is taken out.

The rebuild unpacks bdc587b with ``git archive`` into build/rollin/release/source,
links its build/ to build/rollin/release/build and runs ``make flow`` and then
``make eco``, both with ``THREADS=8``. ``make eco`` alone does not build release
1.4 from an empty build: the ECO stage reads build/top/noc_top.spef, which only
``make flow`` writes, and a first try stopped there after 1,047 s
(``STA-1640 cannot read .../build/top/noc_top.spef``). ``make signoff`` runs the
two in this order too. The clean rebuild took 760 s for ``make flow`` and 43 s
for ``make eco``, and ``make rollin-proofs`` took 14 minutes in all.

``RELEASE_REFERENCE`` compared the rebuild with the clean build of f290676 made
earlier at 8 threads. Netlists, DEFs, the tile's SPEF and LEF are identical by
sha256. The three GDS files differ only in the dates of the library and its cells,
and the top's and the ECO's SPEF only in their ``*DATE`` line, so scripts/release_sums.py
sums them with those zeroed as well.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - File
     - sha256, rebuild
     - sha256, earlier build
     - Result
   * - eco/noc_top_eco.v
     - 3f24a004bb4e38fc
     - 3f24a004bb4e38fc
     - identical
   * - eco/lock.def
     - 68cddd88870ee128
     - 68cddd88870ee128
     - identical
   * - eco/synth/noc_top.v
     - 60f22d6443bfa0d9
     - 60f22d6443bfa0d9
     - identical
   * - top/noc_top_final.v
     - a3905c55dafb0614
     - a3905c55dafb0614
     - identical
   * - top/finish.def
     - 7c4a18905ad404ca
     - 7c4a18905ad404ca
     - identical
   * - tile/noc_tile_final.v
     - c168582f6c9a3fb7
     - c168582f6c9a3fb7
     - identical
   * - tile/finish.def
     - 96ca52034c249869
     - 96ca52034c249869
     - identical
   * - tile, top and ECO GDS
     - 3bd004809f467e64, fe07215755e70575, 65bcf209fba29036
     - a801c1fb53bb8ccd, b23c7a42e6c55402, f20974552c72ac7a
     - dates differ, content identical
   * - top and ECO SPEF
     - dd0152214d1328a2, 3d5f3e6037f0c8e5
     - a8bc05b137a6a53f, 4d03a21e831d7584
     - dates differ, content identical

Bad input
=========

``make rollin-proofs-bad`` runs in 23 s. It copies rtl/ and removes the lock gate
(``assign guarded_write = data_write;``), and both proofs then fail as they must,
in 10 s each, at a tile's policy write enable:

.. code-block:: text

   equiv: noc_top: NOT-EQUIVALENT in 9.8 s, 5237 points compared (603 outputs, 66 register words, 4568 box pins), 2903 stores in the netlist, 1 differences
   equiv: noc_top: Found difference for PO: u_tile_x0_y1.cfg_wr_en (index 0)
   equiv: noc_top: NOT-EQUIVALENT in 9.9 s, 5237 points compared (603 outputs, 66 register words, 4568 box pins), 2922 stores in the netlist, 1 differences
   equiv: noc_top: Found difference for PO: u_tile_x0_y1.cfg_wr_en (index 0)

The same target runs the release check against commit ba3119c, where it fails on
rtl/noc_control.sv, and the comparison against a copy of the ECO netlist with one
NAND2 made a NOR2, which it reports as DIFFERENT, while a tile SPEF whose
``*DATE`` line alone was changed passes as equal in content.

Not checked
===========

- The tile. Commit ba3119c changes rtl/noc_tile.sv only by the ``NOC_VC_DEPTH``
  define, whose default of 8 is the old parameter value; these proofs compare the
  tiles at their pins and prove nothing inside them.
- Scan shift, glitches on clocks and resets, and clock crossings: the proofs hold
  ``scan_en`` and ``test_mode`` at 0 and run without the checker's control rule.
- The ECO netlist as golden: ``rollin-eco`` runs one way only.
- The GDS files by DRC or LVS: they are compared by content alone.
- The release check's comparison of the commands of ``make flow eco``, which was
  not shown failing on a bad input.
- Main's ``make eco``: release 1.4's patch no longer applies to main's
  rtl/noc_control.sv (3 of 5 hunks fail), which these targets do not touch.
