=====================================================================
Run record: eleventh pass, port stubs, ECO extraction and release 1.2
=====================================================================

1 Trunk layers: the trunk routed alone (third attempt)
======================================================

The tenth pass traced the 2,111 trunk runs off met3 and met4 of release
1.1 to met2 drops from the met3 wire of a trunk net to the pins of its leaf
drivers, and took it that the router places that wire on a track away from
the pin because the tracks near the pin are taken by other nets. The third
attempt tests that cause directly: the trunk is routed first, alone, and
held while the other nets are routed around it.

A scratch script (not in the repository) ran two sessions on the global
route of release 1.1 (5_1_grt.odb), 4 threads:

- First session: the 933 trunk nets keep their nets and guides, and every
  other signal net is removed from a copy of the database, so the detailed
  router sees only the trunk, the cells, the macros and the power grid. It
  converged to 0 violations. The wires of the trunk nets were written out
  as wire-encoder operations; a round trip of every net of the release 1.1
  final database through that encoding gave a DEF equal byte for byte to
  the original.
- Second session (meant to route the other nets around the trunk held as
  special wiring): not run, because the first session already decides the
  attempt.

Both routes were counted by the own check's rule (a run on li1, met1 or
met2 of at most 3 um within 1 um of a pin of the net is pin access), over
the same 933 nets:

=======================================  ====================  ====================
Trunk nets (933), scratch count          Release 1.1 route     Trunk routed alone
=======================================  ====================  ====================
Wire on met3 and met4                    45,151 um             45,675 um
Pin access                               3,736 um              3,666 um
Runs elsewhere                           1,793 (6,495 um)      1,607 (5,958 um)
met2 runs over 3 um at a pin             539                   512
met1 runs of up to 3 um away from pins   587                   487
=======================================  ====================  ====================

With no other signal net on the die, the trunk keeps 90% of its
lower-layer runs, and the met2 drops at the pins are nearly all still
there. So the cause is not other nets: it is the router's own choice of a
track for the wide wire within the global-route cell of 6.9 um, which does
not follow the pin's position, and of met2 to reach it. Routing the trunk
first, as a pre-route or in a separate pass, would not meet the target,
and it is not taken.

This is the third attempt on the class, after the rule on every layer and
the reroute on met3 and met4 only (tenth pass). The miss stays listed. What
the trial points to is a route whose met3 wire passes over each pin, such
as global-route cells of a row's height near the leaf drivers, or guides
narrowed to the pin's track in the pin's cell; neither was tried.

2 Port 1 address buffers of parents and the port stubs' rule
============================================================

The tenth pass's release run of ffe3141 put the clock port stubs on the
trunk rule and failed sign-off only on antenna: two port 1 address nets of
``parents`` ran about 700 um on met3 from repair buffers to the macro's
east face, with no buffer at the pin. ``flow/sram_outputs.tcl`` left all
address pins of ``parents`` unbuffered, since they end the union-find hop.
In release 1.1 (sign-off parasitics, ``aged`` at ss) only port 0 is tight
there, and port 1 is not:

==========================  =====================
Pins of parents             Setup slack, release 1.1
==========================  =====================
addr0[0] to addr0[8]        0.161 to 0.375 ns
addr1[0] to addr1[8]        1.157 to 1.308 ns
==========================  =====================

Commit c9f8359 exempts only the port 0 address pins, so a port 1 address
net whose driver lies over 100 um away ends in a ``buf_4`` just outside
the halo (FLW 946: 302 input pins buffered, against 293), and takes the
port-stub change of ffe3141 again. This is the third attempt on the port
stubs' rule, after the open stub of the third pass and the antenna miss of
the tenth.

Release run of c9f8359 (``make signoff JOBS=14`` in a clean clone with an
empty home folder, from 06:37, runs table row full-16):

- Clock tree: the rule on 829 clock nets, 2 of them port nets. Global
  route: no overflow. Detailed route: 0 violations. Antenna rounds: 65
  nets, then 3, then none.
- ECO round: one slew miss before it (1.01 ns at ``place9571/A``), so the
  round ran, and it was kept. It resized or added 6 cells, rerouted 18
  nets, cleared 2 antenna nets in one round, and left 0 slew and 0
  capacitance misses. Its detailed route did not stop on DRT-1231.
- Own checks: trunk rule 820 of 820 (clk_core) and 8 of 8 (clk_reg) trunk
  nets, both passing; trunk layers 1,937 and 35 runs off met3 and met4;
  clk_core skew 0.764 ns at ss (0.402 at tt, 0.277 at ff), insertion
  3.225 ns; scan shift, four-state on the final netlist and the floorplan
  check pass; landing 0 of 12 as before.
- The port 1 address pins of ``parents`` are driven by the new ``buf_4``
  cells, with 0.764 to 0.955 ns of setup slack in ``aged`` at ss (sign-off
  parasitics).

Sign-off gave::

  FAIL  slack        65 of 66 items passed, 366 s
          fail setup/aged/ss_100C_1v60: -0.006058 ns (at least 0), u_weights_0/p1_rdata[17]$_DFF_P_/Q to u_aggregation/similarity_4[5]$_DFF_P_/D; 1 of 17025 endpoints miss, by 0.006058 ns in all
  SIGNOFF FAIL sawatch_dpu (not signed off): 26 passed; failed: slack; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

Antenna, LVS, DRC, electrical and every other check passed. The excerpts
are in runs/2026-12-25-release-c9f8359-excerpts.txt.

3 The ECO round's extraction
============================

The ECO round had judged the routed design of that run at +0.181 ns of
setup at the slow corner, and sign-off read -0.006 ns. The failing path
runs about 10 ns through long repeated wires from the port 1 read-data
register of ``weights_0`` to the similarity registers of the engine. The
final database of the run was timed again at ss in scratch sessions:

=================================================  ===========  ===========
Parasitics of the final database                   Worst setup  Endpoint
=================================================  ===========  ===========
Sign-off's SPEF, ``aged``                          -0.006 ns    -0.006 ns
Max rules with ``-lef_res``, ``aged``              +0.179 ns    +0.284 ns
Max rules with ``-lef_res``, flow SDC              +0.179 ns    +0.284 ns
Max rules without ``-lef_res``, ``aged``           -0.005 ns    -0.005 ns
=================================================  ===========  ===========

The flow SDC and ``aged`` agree, so the gap lies in the extraction: the
round's ``extract_parasitics`` took the wire resistance from the LEF
(``-lef_res``), and sign-off extracts with the same rule files without it.
On a path of long wires that makes 0.29 ns. In releases 1.1 and the tenth
pass the critical path had shorter wires, and the gap was 0.03 and 0.015 ns.
Commit 61e4876 extracts as sign-off does in the ECO round and, so that the
delivered parasitics are those that sign-off judges, in the hand-off SPEF
of ``make views`` and the typical-corner figures.

4 Release 1.2: release run of 61e4876
=====================================

``make signoff JOBS=14`` ran in a clean clone of 61e4876 with an empty home
folder, from 08:19 to 09:30. 61e4876 is c9f8359 with the ECO round's
extraction of section 3, and the hand-off views and figures extracted in
the same way. Synthesis gave the same netlist as release 1.1, byte for
byte.

- Up to the ECO round the run repeats the release run of c9f8359: the
  clock tree with the rule on 829 nets, 2 of them the port stubs; no global
  route overflow; 0 detailed-route violations; antenna rounds of 65, 3 and
  0 nets.
- The ECO round, now extracted as sign-off extracts, saw both misses::

    [INFO FLW-0980] ECO before, slow corner: worst setup -0.004 ns, worst hold 0.397 ns
    [INFO FLW-0981] ECO before: 1 slew and 0 capacitance violations
    [INFO FLW-0985] ECO: 2 figures miss on the routed design; one repair round
    [INFO FLW-0983] ECO: 8 new or resized cells; 0 unchanged cells moved
    [INFO FLW-0984] ECO: 22 nets changed; 20 wires that were left destroyed
    [INFO FLW-0964] ECO: no net over the antenna ratio after 1 rounds
    [INFO FLW-0980] ECO after, slow corner: worst setup 0.109 ns, worst hold 0.397 ns
    [INFO FLW-0981] ECO after: 0 slew and 0 capacitance violations

  The round was kept. Its figure of +0.109 ns equals sign-off's.

Sign-off gave::

  SIGNOFF OPEN sawatch_dpu (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

=========================================  ===================  ===================
Figure                                     Release 1.1          Release 1.2
                                           (3ab88d6)            (61e4876)
=========================================  ===================  ===================
Setup, ``aged`` at ss                      +0.125 ns            +0.109 ns
Setup, ``func`` at ss                      +0.371 ns            +0.402 ns
Hold, worst mode and corner                +0.072 ns            +0.068 ns
Slew, capacitance, fanout misses           0                    0
Antenna                                    pass                 pass
Power (workload, ss)                       138.3 mW             137.7 mW
IR drop on VDD                             0.59%                0.59%
Clock pins at typical, worst slew          139.6 ps             136.7 ps
Trunk rule, clk_core and clk_reg           976/977, 8/9         820/820, 8/8
Trunk runs off met3 and met4               2,111 and 47         1,939 and 35
clk_core skew at ss (own check)            0.747 ns             0.764 ns
clk_core insertion at ss (own check)       3.239 ns             3.225 ns
=========================================  ===================  ===================

The worst setup path in ``aged`` at ss now runs from
``u_tile_control/traverse_buffer`` to ``u_aggregation/similarity_4[5]``;
in ``func`` at ss it is still the union-find hop from port 0 of
``parents``. The own checks: scan shift, four-state on the final netlist
and the floorplan check pass; clock-checks misses on clk_core skew and on
the trunk layers; landing misses as before. The excerpts are in
runs/2026-12-25-release-1.2-excerpts.txt, and runs/signoff.csv is this
run's. The views, the integration datasheet and the results document were
written from this run's build by ``make views views-compare
handoff-figures``.

5 Misses left and what was not checked
======================================

- Mutants 25 of 30 against 26. A run of the mutation check with the
  current sign-off command (1.6d) drew the same five survivors, and no new
  test was written. Two of them (bucket bit 6 of the tree byte, which is
  never above 0 at 32 buckets, and the saturation of the long-tile count
  after 65,535 long tiles of over 7,000 cycles each) cannot be reached by a
  bench run of under 40 seconds.
- clk_core skew 0.764 ns at ss against 0.6, after six approaches.
- Trunk runs off met3 and met4, 1,939 and 35, after three attempts
  (section 1).
- Up-pass landing 11 to 46 cycles against 8, and accuracy 0.671 against
  0.25, both unchanged.
- The ECO round's figures are now those of sign-off's extraction, but the
  round is still judged at the slow and fast corners in the flow SDC only.
  The tt corner and the ``shift`` mode are left to sign-off.
- The trial of section 1 did not run its second session, and the wire
  encoding of section 1 lives in scratch files only.
- The own clock check extracts once, with the platform's pattern rules
  (``rcx_patterns.rules``), and times every corner on that extraction.
  Sign-off extracts each corner with the kit's rules (maximum, nominal,
  minimum). The check's script was run again by hand on the final
  database of release 1.2 with SPEFs extracted in that way (scratch, not
  in the flow):

  ========  ===================  ===================  ======================
  Corner    Skew, check's SPEF   Skew, kit's rules    Insertion, kit's rules
  ========  ===================  ===================  ======================
  ss        0.764 ns             0.738 ns             3.309 ns
  tt        0.402 ns             0.405 ns             1.862 ns
  ff        0.277 ns             0.279 ns             1.253 ns
  ========  ===================  ===================  ======================

  The skew misses either way. The insertion at ss is 0.084 ns later with
  the kit's maximum rules (3.309 against 3.225 ns), which is closer to
  the limit of 3.5 ns than the check reports. The check itself is
  unchanged.
