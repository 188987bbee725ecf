.. ============================================================================
.. spec_protocol.rst  --  engine-to-merger protocol and merge rules
.. ============================================================================

This section is written together with the Murphi models of the engine-to-merger protocol and the engine pipeline.
