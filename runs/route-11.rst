Route-11: the whole flow again on twelve threads
=================================================

``make FLOW_DIR=build/route11 FLOW_THREADS=12 FLOW_ROUTE_THREADS=12
build/route11/final.gds``, from synthesis on an empty build folder, with the
scripts of commit 9f1418e and the global routing stage of commit ae56a3e,
which landed before that stage started. The RTL is route-9's and route-10's
(commit 7f6dd01). Route-10's databases were lost with the machine at the end
of the last session, during its clean-up stage. What changed since route-10:

- the tree stage splits a leaf net whose registers lie on both sides of an
  SRAM by those sides before it splits by span (commit 68e6151; route-10's
  worst clock pin, 1,160 ps, was such a net);
- the clean-up stage gives every clock sink still over 150 ps at typical a
  buffer of its own, and repairs setup in three rounds with the extraction
  laid back over the unchanged nets after each (commits 68e6151, 7e2bc27);
- the global routing stage notes setup and its worst endpoints after each
  of its repair steps (commit ae56a3e);
- placement and routing run on twelve threads, pinned in the Makefile, with
  nothing else on the machine but CI's run during placement.

Stages
------

============================================= ============================= =============================
Figure                                        route-11                      route-10
============================================= ============================= =============================
synthesis, floorplan, scan, grid (s)          58, 7, 2, 31                  139, 17, 4, 53
global placement (s)                          476                           1,014
detailed placement, repair (s)                114, 98                       186, 179
tree stage                                    263 s; 450 wide leaf nets     596 s, 364 leaf buffers moved
                                              split (982 buffers, SRAM
                                              sides first), 338 leaf
                                              buffers moved
setup after the tree, slow (ns)               -0.065                        -0.065
hold on clk after the tree, fast (ns)         -0.660                        -0.660
hold stages (s)                               32, 81, 53, 25                in its record
global routing stage (s)                      1,408                         3,028
setup after its setup repair (ns)             -0.954 (TNS -57.4)            -0.864
after its hold repair (5 buffers)             -0.954 (TNS -72.3)            not noted
after its second slew and capacitance repair  -0.994 (TNS -75.0)            not noted
and legalization (moves up to 88.5 um)
setup at the end of the stage (ns)            -0.994 (TNS -73.2)            -1.591 (TNS -94.9)
overflow                                      0                             0
antenna nets after its repair                 0                             0
============================================= ============================= =============================

Up to the tree stage the figures repeat route-10's; the tree differs in its
split of leaf nets at the SRAMs' sides. In the global routing stage the steps
after the setup repair lost 0.04 ns of worst slack and 15.8 ns of TNS, most
of the TNS in the hold repair step (its fresh estimate), where route-10 lost
0.73 ns; route-10's steps were not noted one by one, so where its loss arose
stays unknown. The worst endpoints at the stage's end are the record merges'
sum and write data registers (-0.99 ns at record merge 2's
``held_sum[31]``), the transform's deadline and a register file read data
register.
