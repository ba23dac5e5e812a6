=================================
Run 16: decap cells in the fill
=================================

The flow filled with filler cells alone, on the belief that the kit's decap
cells break a Metal1 rule. No run had shown it. This run tests it on run 15's
routed revision A (``5_route.odb``, the database behind release 1.0): the
fillers were removed and the rows filled again with the decap cells first,
then the flow's final stages, the GDS, and the sign-off command's DRC and LVS
alone were run on the result (``-D rev=a_decap``). The fill step was this
session, run through the flow's ``run`` target on a copy of the database:

.. code-block:: tcl

   remove_fillers
   filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
   global_connect
   check_placement -verbose

.. code-block:: text

   FILL sg13g2_fill_2 14568 sg13g2_decap_4 8857 sg13g2_decap_8 42455 sg13g2_fill_1 17358
   PASS  drc          3 of 3 items passed, 1768 s
   PASS  lvs          11 of 11 items passed, 821 s

The DRC ran the kit's 862 KLayout rules, as in the whole sign-off of run 15,
and found nothing. LVS matched the layout, decap transistors included. So
the kit's decap cells break no rule here, and the flow now fills with them
(``FILL_CELLS``: decap_8, decap_4, then the fillers). Density and the SRAMs'
insides are not checked by the DRC, as in every run. Power, IR drop and
timing were not run on this database; the decap cells add capacitance
between the rails only, and the next whole sign-off measures them.
