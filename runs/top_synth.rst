Top synthesis
=============

Run ``top-s02``: synthesis of ``toccoa_btu`` at the slow corner with the
functional constraints, the six ``btu_slice`` instances taken from the slice's
slow-corner Liberty, and every register kept under its RTL name
(target ``build/synth/toccoa_btu/toccoa_btu.v`` of the make include). It
feeds the placements from ``top-p16`` on. The earlier ``top-s00`` (slice as a
black box with its ports only, 46,253 cells) and ``top-s01`` (first slice
Liberty, 46,482 cells) came from an earlier state of the RTL.

The top's own logic comes out a third above the specification's estimate, and
registers are half of it:

=====================  ==========  ==========
Item                   Estimate    top-s02
=====================  ==========  ==========
cells of the top       35,000      46,887
registers              not given   23,648
cell area              4,200 um2   8,711 um2
=====================  ==========  ==========

The registers split by unit as below. The collector's per-slice output queues
(four records of 160 and 128 bits for each of six slices) and the four stages
of the node response path on the top account for two thirds of them. About
13,600 of the cells are single inverters on the QN outputs of the registers,
which keep every register's stored value true to the RTL.

========================  =========
Unit                      Registers
========================  =========
``u_collect``             9,340
``u_node_ret``            6,256
``g_bank[*].u_node_arb``  4,376
``u_dispatch``            3,159
``u_apb_regs``            502
``u_reset``               15
========================  =========

Synthesis estimates the clock as missed by 189 ps. Its worst path runs from
the port register ``u_node_ret.rsp_valid_q[0]`` through the ready logic of
``btu_node_ret`` to ``node1_rsp_ready``, behind a 425 ps output budget. The
same path limits the placed top (record *Top placement at full size*).

With 23,648 registers the top's 23 chains on ``clk`` hold 1,023 or 1,024 flops
each, slightly over the specification's figure of about 1,000. The chain on
``pclk`` holds 111.
