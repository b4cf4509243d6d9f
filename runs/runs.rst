Runs
====

Every figure comes from the run named in its row. Setup and hold are the func mode at SS with placement parasitics unless the row says otherwise. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth, PARSER_LANES = 2
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 7,237
     - synth-parser-lanes
   * - synth, PARSER_LANES = 1
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 6,911
     - synth-parser-lanes
   * - synth, PARSER_LANES = 3
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 7,644
     - synth-parser-lanes
   * - place, PARSER_LANES = 1
     - detailed placement
     - +15.4
     - 0
     - ideal clocks
     - not routed
     - -
     - 8,036
     - place-trial
   * - cts trial, PARSER_LANES = 2
     - clock tree
     - -108
     - -
     - -126
     - not routed
     - -
     - +5.5% hold buffers
     - place-trial
