Top placement with the registered arbiter grant
===============================================

Run ``top-p22`` places the RTL with the registered grant, the ready mux of
registers and a reset register per unit and per slice. The netlist
(``top-s03``) has 47,936 cells and 24,198 registers. Synthesis still estimated
-85 ps on ``u_node_ret.rsp_valid_q`` to ``nodeb_rsp_ready``, a path of four
gates between a port register and its pin, which the layout then met. The
slice is the routed one, with its slow, typical and fast views.

The fences follow the new register names. The grant registers, ``tag_used_q``,
``tag_room_q``, ``credit_q`` and ``credit_left_q`` join the pick in the
arbiter fence at the spine centre. The ready fence in the port strip now holds
the three registered FIFO head entries (``u_tags.head_*``, ``next_*``,
``third_*``), ``ready_ahead_q`` and the port registers ``tag_in_*``,
``credit_in_q`` and ``node_req_valid``. The address register
``node_req_addr`` is left free, so the placer can spread its 48 bits per bank
towards their pins. Each slice gets a fence of its own, 52 x 6 um in the spine
next to its ``bm_data`` pins for its 384 beat registers
(``u_dispatch.g_slice[s].data_q``), and 15 x 6 um next to its ``rst_n`` pin
for ``u_reset.slice_rst_n[s]``. The dispatcher's send register joins the west
end fence.

=================================  ===========  ==========  ==========
Figure                             Goal         top-p17     top-p22
=================================  ===========  ==========  ==========
worst setup slack, slow corner     -42 ps       -42.6 ps    +2.4 ps
total negative slack                            -392 ps     0
worst slack after the resize step                           -14.6 ps
standard cell area                              12,657 um2  13,033 um2
cells and slices over the core                  88.3 %      88.4 %
=================================  ===========  ==========  ==========

The legalized placement briefly read -100 ps on the arbiter's request credit
(``g_bank[0].u_node_arb.rq_credit[3]``), and the repair after legalization took
it to +2.4 ps with no failing endpoint. Fence fill is low everywhere except the
west end (49%), which holds 1,506 registers.

Early sign-off
--------------

``signoff run signoff/toccoa_btu.toml --early`` on the placed DEF of
``top-p22`` passes lock, placement (taps, 72,002 cells), exceptions and
constrained, and fails sdc::

  fail input_delay/func: scan_in[0], scan_in[100], scan_in[101] and 141 more:
    no [[timing.port]] gives input_ns (the SDC has [0, 0.26] ns as written at SS)
  fail input_delay/shift: apb_paddr[0], apb_paddr[10], apb_paddr[11] and 170 more:
    no [[timing.port]] gives input_ns (the SDC has [0, 2] ns as written at SS); ...

The placed DEFs of ``top-p27`` and ``top-p29`` give the same verdict. The
limits give port budgets for the functional mode and for the named
interfaces only, so the scan ports in both modes and every port in the shift
mode have no budget to be held to. This is a gap in the limits rather than in
the constraints, and it stays open until the limits name these ports.

The flow now places with a 54 um spine (``top-p27``, record *Top outline and
the spine's height*), which gave +25.7 ps with the same netlist and fences,
and +15.6 ps on the slice's newest views (``top-p29``).
