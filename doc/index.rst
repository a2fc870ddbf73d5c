============================
Remote Node Server Documents
============================

The remote node server answers tree-node fetches from peer chips with
multicast replies. It is built in ASAP7 as a top with eight hardened slices.
Its documents are listed below.

=================================================  ==========================================
Document                                           Contents
=================================================  ==========================================
`Remote Node Server Specification`_                function, formats, units, pipeline,
                                                   floorplan, clocking, power, scan, budgets
`Remote Node Server Interface Specification`_      ports, transfer rules, ring registers,
                                                   resets, power sequence, reload
`Remote Node Server Design Review`_                findings of both design reviews and their
                                                   coverage
`Remote Node Server Integration Notes`_            hand-off views, supplies, clocks, reply
                                                   framing, scan
`Model Checking of Combining`_                     Murphi models of the combining protocol
=================================================  ==========================================

.. _Remote Node Server Specification: specification.html
.. _Remote Node Server Interface Specification: interface.html
.. _Remote Node Server Design Review: design_review.html
.. _Remote Node Server Integration Notes: integration.html
.. _Model Checking of Combining: model_checking.html
