Netlist edit of release 1.2
===========================

Release 1.2 widens the interval step and accumulator to 24 bits as a
functional ECO on the routed database of release 1.1. The netlist edit gives
that ECO its new logic: ``make eco-netlist`` takes release 1.1's synthesized
netlist (``build/ctr/synth.v``), edits only the logic that the patched RTL
changes, and writes the edited netlist ``build/eco/synth.v`` and the change
list ``build/eco/netlist_edit.json`` that the layout edit applies to the
routed database. The edited netlist is the sign-off reference
(``files.synth``), so every cone that the change does not reach, the squarer
among them, keeps the cells and names that the layout has.

Method
------

The new logic comes from a synthesis of the patched tree with the project's
own synthesis script (``build/eco/resynth``), not from hand mapping. The
change needs a 24-bit carry for the strobe, a 23-bit negation for mu, a
36-bit rounding adder with its shift multiplexers and the rounded status
step, about 900 cells in all, which would be slow and error-prone to map by
hand. The resynthesis maps them with the same cells, settings and register
names as release 1.1. Its netlist is never used whole: the squarer, the
correlator lanes and most of the loop come out with a different structure
there, and a fresh netlist would leave undecided points in the sign-off
equivalence check.

``eco/netlist_edit.py`` then works in four steps.

1. It finds the signals that change at every use and moves their loads to
   new logic. These are the strobe (the carry out of ``acc + step``), the 16
   bits of mu, the alignment bound (``acc <= 0xC00000``, which is the same
   function as mu bit 15) and the 24 bits of the filter's rounded product.
   Their old and new functions are written in the script from the patch.
   Each is found in both netlists by its simulated value, in either
   polarity, and only on a net that reads exactly the registers of the
   signal. The logic behind them stays as it is.
2. It compares every pin of every register, clock gate and SRAM of release
   1.1 with the resynthesis. A pin is unchanged when the cones are equal in
   structure (buffers and drive strength aside) or in an exhaustive truth
   table (14 leaves or fewer). It is changed when random simulation shows a
   difference (1,024 words at each of three densities of ones), or when it
   still reads a resized register (``acc``, ``step``, ``step_next``) through
   gates of release 1.1. The rest are taken as unchanged, and the proof
   decides.
3. It rebuilds the cones of the changed pins and adds the new registers,
   with gates copied from the resynthesis under the names ``eco_cell_N`` and
   ``eco_net_N``. A gate whose structure release 1.1 already has is reused.
   Drive strengths that release 1.1 does not use are mapped to the nearest
   one it does.
4. It sweeps the gates left without load, checks that no net lost its
   driver, checks every register pin against the resynthesis in simulation,
   and writes the netlist, the change list and a copy without ``scan_out``
   for the proof. make then replays the change list on release 1.1's
   netlist and requires the edited netlist cell for cell
   (``eco/check_changes.py``).

The change list format is described at the top of ``eco/netlist_edit.py``.
Names are spelled as in the routed database. Apply removals before
additions, because two registers change their stored polarity and are
removed and added again under the name that synthesis gives them.

Result
------

======================================  =================  ===========  ========
Edit                                    Pins rebuilt       Removed      Added
======================================  =================  ===========  ========
Cones rebuilt for every open loop pin   794                5,551        5,373
Strobe, mu and alignment moved          171                1,147        1,210
Rounded product moved too (committed)   62                 656          894
======================================  =================  ===========  ========

The 62 rebuilt pins are the D pins of ``acc``, ``step`` and ``step_next``
(15 or 16 bits each) and of the ring core's ``snapshot_step_phase``. The
moved signals also reconnect the D pins of ``smp_mu`` and ``frame_muref``.
Of the 19,895 input pins of kept registers, clock gates and SRAMs, 534 see
a changed cell in their cone, every one under ``u_loop`` or in the ring
core's status snapshot. No cone of the squarer, the correlator, the Farrow
interpolator, the NCO or the phase tracker is touched.

===================================  =======  =====
Cell family                          Removed  Added
===================================  =======  =====
a21o, a21oi, a221oi, a22oi           119      162
and2, and3, and4                     19       41
buf                                  6        0
dfrbpq (registers)                   2        26
inv                                  74       97
mux2                                 1        0
nand2, nand2b, nand3, nand3b, nand4  146      182
nor2, nor2b, nor3, nor4              97       144
o21ai                                113      132
or2, or3, or4                        12       24
xnor2, xor2                          67       86
Total                                656      894
===================================  =======  =====

The cell area grows by 3,284 um2 (6,039 removed, 9,323 added). The change
list also holds 219 reconnected pins of kept cells, 894 nets added and 656
removed. Every master that it adds is one that release 1.1's netlist uses.

=====================================  =====  =========  ==================================
Registers added                        Count  Clock net  Clock gate
=====================================  =====  =========  ==================================
``u_loop.acc[23:16]``                  8      _00373_    ``u_loop.u_sample_gate.u_cell``
``u_loop.step[23:15]``                 9      _00382_    ``u_loop.u_word_gate.u_cell``
``u_loop.u_filter.step_next[23:15]``   9      _00389_    ``u_loop.u_filter.u_step_gate.u_cell``
=====================================  =====  =========  ==================================

``step[15]`` and ``step_next[15]`` held their reset value of 1 inverted in
release 1.1 (``$_DFF_PP1_``). They now reset to 0 and are added again as
``$_DFF_PP0_``, while bit 23 of each takes the inverted form. Two runs of
``make eco-netlist`` gave the same netlist (sha256 03d2bf75...).

Equivalence
-----------

``make eco-equiv`` proves ``build/eco/synth.v`` equal to the patched RTL with
the project's equivalence job, release 1.1's and the resynthesis's stages as
hints. The committed edit passed in 15 s: 20,047 compare points collected,
none open and none differing. The log lines are in the tools guide
(``tools/README.rst``, section "Release 1.2 netlist edit proof").
``files.synth`` for the ECO's sign-off is this netlist, which the replay
check shows to be exactly release 1.1's netlist with the change list
applied.

Failures seen
-------------

The second edit failed the proof twice before it passed. First, new logic
had reused gates of release 1.1 that sat behind a moved signal, so moving
the loads changed what those gates computed for the new logic as well. Nets
behind a moved signal are now kept out of reuse. Second, the strobe's new
function had been matched to the first net of the resynthesis with the same
simulated value, a net that reads only 20 of the 48 register bits and agreed
with the strobe on every random word. A formal check of that cone against
the 25-bit sum failed, and each moved signal must now read exactly its own
registers. The proof then passed.

Each check was also run on a bad input:

==========================================  ================================================================================
Bad input                                   Result
==========================================  ================================================================================
``eco_cell_4`` swapped from NAND2 to NOR2   The edit's simulation check stops: 11 ``acc`` D pins differ from the resynthesis
The same, written anyway (``--unchecked``)  The proof fails (exit 2): 510 points differ, ``eco_cell_4`` named as the suspect
Change list with one reconnection dropped   The replay stops: removed net ``_13502_`` is still connected
Release 1.1's netlist, unedited             The proof fails (exit 2) after 17 minutes: 169 points differ
==========================================  ================================================================================

Known weaknesses
----------------

- 2,842 pins of kept cells were neither equal in structure nor small enough
  for a truth table, and random simulation found no difference. They are
  taken as unchanged and rest on the proof alone.
- The moved signals and their functions are written from this patch. A
  later patch of the loop needs its own entries.
- The edit copies no buffers, so 12 new nets drive more than 8 loads (43 at
  most). Repair of fanout and slew on the new nets is left to the layout
  edit.
- The routed database is not release 1.1's synthesized netlist. Of the
  removed cells, 6 buffers and 4 inverters are already gone from
  ``final.def``, and 4 of the 363 existing nets that the list names are
  renamed there by repair (``_00629_``, ``_01480_``, ``_13502_``,
  ``_13540_``). The layout edit must find nets by the driver pins in
  ``net_drivers`` or by the pins of kept cells, not by name.
- Not run: timing of the edited netlist, a gate-level simulation of it, and
  the sign-off ``equiv`` and ``rtl`` checks, which need the ECO layout.
