Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. The commit is the repository state the run was made from. Slack is
setup slack at the SS corner with 5% OCV and the flow's uncertainty, from the
flow's own timing unless the stage is a sign-off run, where it is the worst
over both modes and all corners. Hold is the worst over both modes and all
corners. GR overflow is the global router's, and DRC counts markers beyond
those of stock blocks. Area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - LANES
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - GR overflow
     - DRC
     - Instances
     - Area (um2)
   * - lanes4-place
     - working tree before 7f13030
     - 4
     - placement
     - +69 to +78
     - 0
     - not run
     - not run
     - not run
     - 62,670 to 63,091
     - 13,200 (55.2% of the 23,915 um2 core less the keep-out)
   * - lanes2-place
     - 6902826
     - 2
     - placement
     - +59.1
     - 0
     - not run
     - not run
     - not run
     - 55,330
     - 11,824.3
   * - first-signoff
     - df73aec
     - 2
     - sign-off, FAIL (ir)
     - +67.4
     - 0
     - +8.4
     - 0
     - 0
     - 57,781
     - 8,934.2
   * - second-signoff
     - 2499163
     - 2
     - sign-off, FAIL (drc)
     - passed, figure not kept
     - 0
     - passed, figure not kept
     - 0
     - 16
     - not kept
     - not kept
   * - frozen-signoff
     - bb863db
     - 2
     - sign-off, PASS
     - +73.5
     - 0
     - +8.6
     - 0
     - 0
     - 58,198
     - 8,986.2
   * - final-signoff
     - d4d477a
     - 2
     - sign-off, PASS
     - +67.3
     - 0
     - +8.6
     - 0
     - 0
     - 57,419
     - 8,920.9

   * - closure
     - b1b6798
     - 2
     - sign-off, PASS
     - +67.3
     - 0
     - +8.6
     - 0
     - 0
     - 57,419
     - 8,920.9
   * - release-1.0
     - a7d9f73
     - 2
     - sign-off with release bars, PASS
     - +67.3
     - 0
     - +8.6
     - 0
     - 0
     - 57,419
     - 8,920.9
   * - 900-a
     - 0646e06
     - 2
     - sign-off at 900 MHz, FAIL (record: no row yet)
     - +42.9
     - 0
     - +9.2
     - 0
     - 0
     - 58,261
     - 8,945.9
   * - closure-900
     - 3106199
     - 2
     - sign-off at 900 MHz with the record written, PASS
     - +43.0
     - 0
     - +13.4
     - 0
     - 0
     - 58,738
     - 8,980.8

   * - release-1.1
     - af22dec
     - 2
     - sign-off with release bars, 800 MHz, PASS
     - +67.3
     - 0
     - +8.6
     - 0
     - 0
     - 57,419
     - 8,920.9
   * - release-1.1-900
     - af22dec
     - 2
     - sign-off with release bars, 900 MHz, PASS
     - +43.0
     - 0
     - +13.4
     - 0
     - 0
     - 58,738
     - 8,980.8

   * - limits-900
     - 73ac748
     - 2
     - sign-off at 900 MHz under its own locked limits, PASS
     - +43.0
     - 0
     - +13.4
     - 0
     - 0
     - 58,738
     - 8,980.8
   * - x4-a
     - 7e6af0b
     - 4
     - sign-off with the record written, PASS; views check FAIL
     - +67.6
     - 0
     - +14.6
     - 0
     - 0
     - 64,067
     - 9,937.5
   * - x4-record
     - 37538bd
     - 4
     - sign-off with the record written, PASS, every own check
     - +55.7
     - 0
     - +15.0
     - 0
     - 0
     - 64,201
     - 9,982.0

   * - release-1.2
     - 4313837
     - 2
     - sign-off with release bars, 800 MHz, PASS
     - +67.3
     - 0
     - +8.6
     - 0
     - 0
     - 57,419
     - 8,920.9
   * - release-1.2-900
     - 4313837
     - 2
     - sign-off with release bars, 900 MHz, PASS
     - +43.0
     - 0
     - +13.4
     - 0
     - 0
     - 58,738
     - 8,980.8
   * - release-1.2-x4
     - 4313837
     - 4
     - sign-off with release bars, four lanes, PASS
     - +55.7
     - 0
     - +15.0
     - 0
     - 0
     - 64,201
     - 9,982.0
   * - x4-lock
     - 666ea9b
     - 4
     - sign-off of the release-1.2-x4 database under the locked outline goal, PASS
     - +55.7
     - 0
     - +15.0
     - 0
     - 0
     - 64,201
     - 9,982.0
   * - trial a (800)
     - working tree before 05d0506
     - 2
     - sign-off slack and power only
     - +54.1
     - 0
     - +14.6
     - not read
     - not run
     - 56,505
     - not counted
   * - trial a (900)
     - working tree before 05d0506
     - 2
     - sign-off slack and power only
     - +56.6
     - 0
     - +14.5
     - not read
     - not run
     - 57,278
     - not counted
   * - trial b, c (800)
     - working tree before 05d0506
     - 2
     - sign-off slack and power only
     - +73.6
     - 0
     - +14.2
     - not read
     - not run
     - 54,795
     - 8,684.9
   * - trial b (900)
     - working tree before 05d0506
     - 2
     - sign-off slack and power only
     - +32.8
     - 0
     - +13.8
     - not read
     - not run
     - not counted
     - not counted
   * - trial c (900)
     - working tree before 05d0506
     - 2
     - sign-off slack and power only
     - +35.3
     - 0
     - +13.8
     - not read
     - not run
     - 55,098
     - 8,631.1
   * - trial c (x4)
     - working tree before 05d0506
     - 4
     - sign-off slack and power only
     - +66.1
     - 0
     - +14.6
     - not read
     - not run
     - 62,153
     - 9,774.7
   * - record-1.3
     - 5355f0e
     - 2
     - sign-off with record, PASS
     - +73.6
     - 0
     - +14.2
     - 0
     - 0
     - 54,795
     - 8,684.9
   * - record-1.3-900
     - 5355f0e
     - 2
     - sign-off with record, 900 MHz, PASS
     - +35.3
     - 0
     - +13.8
     - 0
     - 0
     - 55,098
     - 8,631.1
   * - record-1.3-x4
     - 5355f0e
     - 4
     - sign-off with record, four lanes, PASS
     - +66.1
     - 0
     - +14.6
     - 0
     - 0
     - 62,153
     - 9,774.7
   * - release-1.3
     - 05a8e7b
     - 2
     - sign-off with release bars, PASS
     - +73.6
     - 0
     - +14.2
     - 0
     - 0
     - 54,795
     - 8,684.9
   * - release-1.3-900
     - 05a8e7b
     - 2
     - sign-off with release bars, 900 MHz, PASS
     - +35.3
     - 0
     - +13.8
     - 0
     - 0
     - 55,098
     - 8,631.1
   * - release-1.3-x4
     - 05a8e7b
     - 4
     - sign-off with release bars, four lanes, PASS
     - +66.1
     - 0
     - +14.6
     - 0
     - 0
     - 62,153
     - 9,774.7
   * - race
     - 4d77b10
     - 2
     - sign-off of both grades side by side, PASS, own checks PASS
     - +73.6, +35.3
     - 0
     - +14.2, +13.8
     - 0
     - 0
     - 54,795, 55,098
     - 8,684.9, 8,631.1
   * - record-1.4
     - eb089de
     - 2
     - ECO, sign-off with record, PASS
     - +60.8
     - 0
     - +14.4
     - 0
     - 0
     - 55,988
     - 8,853.3
   * - record-1.4-900
     - eb089de
     - 2
     - ECO, sign-off with record, PASS
     - +28.0
     - 0
     - +13.9
     - 0
     - 0
     - 56,233
     - 8,795.1
   * - record-1.4-x4
     - eb089de
     - 4
     - ECO, sign-off with record, PASS
     - +48.0
     - 0
     - +14.3
     - 0
     - 0
     - 63,406
     - 9,945.9
   * - release-1.4
     - 1861377
     - 2
     - ECO, sign-off with release bars, PASS
     - +60.8
     - 0
     - +14.4
     - 0
     - 0
     - 55,988
     - 8,853.3
   * - release-1.4-900
     - 1861377
     - 2
     - ECO, sign-off with release bars, PASS
     - +28.0
     - 0
     - +13.9
     - 0
     - 0
     - 56,233
     - 8,795.1
   * - release-1.4-x4
     - 1861377
     - 4
     - ECO, sign-off with release bars, PASS
     - +48.0
     - 0
     - +14.3
     - 0
     - 0
     - 63,406
     - 9,945.9
   * - eco2-try
     - working tree before 7b0938a
     - 2
     - spare ECO, sign-off frozen and timing, FAIL (port skew 67.1 ps)
     - +67.5
     - 0
     - +8.1
     - 0
     - 0
     - not read
     - not read
   * - eco2-try2
     - working tree before e0b8e46
     - 2
     - spare ECO, sign-off frozen, timing and equivalence, FAIL (port skew 62.504 ps)
     - +68.7
     - 0
     - +12.0
     - 0
     - 0
     - not read
     - not read
   * - eco2-ndr
     - e0b8e46
     - 2
     - spare ECO, sign-off timing, PASS
     - +65.4
     - 0
     - +11.6
     - 0
     - 0
     - not read
     - not read
   * - record-1.5-eco2
     - e0b8e46
     - 2
     - spare ECO, sign-off with --record, PASS
     - +65.4
     - 0
     - +11.6
     - 0
     - 0
     - 56,771
     - 8,937.0
   * - record-1.5-eco3
     - e0b8e46
     - 2
     - metal-only ECO, sign-off with --record, PASS; own check of the abstract FAIL (pin order)
     - +64.9
     - 0
     - +11.2
     - 0
     - 0
     - 56,771
     - 8,937.0
   * - release-1.5-eco1
     - 961bdad
     - 2
     - ECO, sign-off with release bars, PASS, own checks PASS
     - +60.8
     - 0
     - +14.4
     - 0
     - 0
     - 55,988
     - 8,853.3
   * - release-1.5-eco2
     - 961bdad
     - 2
     - spare ECO, sign-off with release bars, PASS, own checks PASS
     - +65.4
     - 0
     - +11.6
     - 0
     - 0
     - 56,771
     - 8,937.0
   * - release-1.5-eco3
     - 961bdad
     - 2
     - metal-only ECO, sign-off with release bars, PASS, own checks PASS
     - +64.9
     - 0
     - +11.2
     - 0
     - 0
     - 56,771
     - 8,937.0
   * - record-1.6-eco3
     - d8917a6 (layout rebuilt at e6cf3df)
     - 2
     - metal-only ECO, sign-off record, PASS, own checks PASS
     - +64.9
     - 0
     - +11.2
     - 0
     - 0
     - 56,771
     - 8,937.0
   * - record-1.6-rf
     - d8917a6
     - 2
     - register-file derivative, sign-off record, PASS, own checks PASS
     - +51.7
     - 0
     - +12.2
     - 0
     - 0
     - 58,513
     - 9,052.8
   * - release-1.6-eco3
     - af45bcf
     - 2
     - metal-only ECO, sign-off with release bars, PASS, own checks PASS
     - +64.9
     - 0
     - +11.2
     - 0
     - 0
     - 56,771
     - 8,937.0
   * - release-1.6-rf
     - af45bcf
     - 2
     - register-file derivative, sign-off with release bars, PASS, own
       checks PASS
     - +51.7
     - 0
     - +12.2
     - 0
     - 0
     - 58,513
     - 9,052.8
   * - rf-attempt-1
     - 66b6ce4
     - 2
     - register-file derivative, sign-off slack and electrical only
     - +76.2
     - 0
     - +6.6
     - not read
     - not run
     - not read
     - not read
   * - rf-attempt-2
     - 1fa2c66
     - 2
     - register-file derivative, sign-off slack and electrical only
     - +81.3
     - 0
     - +12.2
     - not read
     - not run
     - not read
     - not read
   * - record-1.7-rf-a
     - 68dae3b
     - 2
     - register-file derivative, sign-off record, PASS; own checks FAIL (spare cost 3.44%, power breakdown on a rebuilt layout); rows not kept
     - +81.3
     - 0
     - +12.2
     - 0
     - 0
     - not read
     - 8,985.8
   * - rf-attempt-3
     - 14697f9
     - 2
     - register-file derivative, sign-off slack and electrical only
     - +76.2
     - 0
     - +12.9
     - not read
     - not run
     - not read
     - not read
   * - rf-attempt-4
     - 384b5d9
     - 2
     - register-file derivative, sign-off slack, electrical and power only
     - +163.2
     - 0
     - +12.7
     - not read
     - not run
     - not read
     - not read
   * - record-1.7-rf
     - 384b5d9
     - 2
     - register-file derivative, sign-off record, PASS, own checks PASS
     - +163.2
     - 0
     - +12.7
     - 0
     - 0
     - 58,506
     - 9,028.9
   * - record-1.7-rf-eco4
     - 384b5d9
     - 2
     - metal-only ECO of the derivative, sign-off record, PASS, own checks PASS
     - +163.2
     - 0
     - +12.7
     - 0
     - 0
     - 58,506
     - 9,028.9
   * - release-1.7-rf
     - ee5683b
     - 2
     - register-file derivative, sign-off with release bars, PASS, own checks PASS
     - +163.2
     - 0
     - +12.7
     - 0
     - 0
     - 58,506
     - 9,028.9
   * - release-1.7-rf-eco4
     - ee5683b
     - 2
     - metal-only ECO of the derivative, sign-off with release bars, PASS, own checks PASS
     - +163.2
     - 0
     - +12.7
     - 0
     - 0
     - 58,506
     - 9,028.9
   * - release-1.8-rf-eco4
     - 7764c8a
     - 2
     - metal-only ECO of the derivative with the release 1.8 bench, sign-off with release bars, PASS, own checks PASS
     - +163.2
     - 0
     - +12.7
     - 0
     - 0
     - 58,506
     - 9,028.9
   * - release-1.9-rf-eco4
     - cd74507
     - 2
     - metal-only ECO of the derivative with the release 1.9 bench and armed assertions, sign-off with release bars, PASS, own checks PASS with the power-up run
     - +163.2
     - 0
     - +12.7
     - 0
     - 0
     - 58,506
     - 9,028.9
   * - release-1.9-eco3
     - cd74507
     - 2
     - metal-only ECO of the product, rebuilt from synthesis, sign-off with release bars, PASS (second attempt; the first lost its sign-off to the memory limit), own checks PASS
     - +64.9
     - 0
     - +11.2
     - 0
     - 0
     - 56,771
     - 8,937.0
   * - release-1.9-900-eco1
     - cd74507
     - 2
     - ECO at 900 MHz, rebuilt from synthesis, sign-off with release bars, PASS, own checks PASS
     - +28.0
     - 0
     - +13.9
     - 0
     - 0
     - 56,233
     - 8,795.1
   * - release-1.9-x4-eco1
     - cd74507
     - 4
     - ECO at four lanes, rebuilt from synthesis, sign-off with release bars, PASS, own checks PASS
     - +48.0
     - 0
     - +14.3
     - 0
     - 0
     - 63,406
     - 9,945.9
   * - pre-900-eco1
     - 950f2e6 working tree
     - 2
     - functional ECO at 900 MHz with the event hold, leaves in rows; sign-off of timing, frozen and clocks only, FAIL (exception list, port skew 55.9 ps of 55.6)
     - +32.5
     - 0
     - +13.9
     - 0
     - not run
     - 
     - 
   * - pre-x4-eco1
     - 950f2e6 working tree
     - 4
     - functional ECO at four lanes with the event hold, leaves in rows; sign-off of timing, frozen and clocks only, FAIL (clock slew 61.5 ps of 60)
     - +47.8
     - 0
     - +14.7
     - 0
     - not run
     - 
     - 
   * - pre-eco3
     - 950f2e6 working tree
     - 2
     - metal-only ECO with the event hold; sign-off of timing, frozen and clocks only, PASS but for goals without bench figures
     - +64.6
     - 0
     - +11.6
     - 0
     - not run
     - 
     - 
   * - pre-rf-eco4
     - 950f2e6 working tree
     - 2
     - metal-only ECO of the derivative with the event hold; the same checks, PASS but for goals without bench figures
     - +163.2
     - 0
     - +13.3
     - 0
     - not run
     - 
     - 
   * - clk-900-eco1
     - 9c08027
     - 2
     - leaves cut at the widest gap on one branch; sign-off of frozen, clocks, slack and electrical only, FAIL (port skew 70.0 ps of 55.6)
     - +34.4
     - 0
     - +13.8
     - 0
     - not run
     - 
     - 
   * - clk-x4-eco1
     - 9c08027
     - 4
     - leaves cut at the widest gap on one branch; the same checks, PASS
     - +47.2
     - 0
     - +14.8
     - 0
     - not run
     - 
     - 
   * - record-1.10-rf-eco4
     - 784ba6b
     - 2
     - metal-only ECO of the derivative with the event hold, sign-off record, PASS, own checks PASS
     - +163.2
     - 0
     - +13.3
     - 0
     - 0
     - 58,506
     - 9,028.9
   * - record-1.10-eco3
     - cab171d
     - 2
     - metal-only ECO with the event hold, sign-off record, PASS (second attempt; the first lost its sign-off to the memory limit beside three other sign-off runs), own checks PASS
     - +64.6
     - 0
     - +11.6
     - 0
     - 0
     - 56,771
     - 8,936.9
   * - record-1.10-900-eco1
     - d56292b
     - 2
     - functional ECO at 900 MHz with the event hold, leaves beside start leaves, sign-off record, PASS, own checks PASS
     - +23.3
     - 0
     - +14.2
     - 0
     - 0
     - 56,245
     - 8,796.5
   * - record-1.10-x4-eco1
     - 075fa71
     - 4
     - functional ECO at four lanes with the event hold, leaves beside start leaves, sign-off record, FAIL (clock slew 62.1 ps of 60)
     - +48.4
     - 0
     - +14.8
     - 0
     - 0
     - not kept
     - 9,947.7
   * - record-1.10-x4-eco1b
     - 1017081
     - 4
     - the same with a reach of 40 um for counters' leaves, sign-off record, PASS, own checks PASS
     - +48.7
     - 0
     - +14.8
     - 0
     - 0
     - 63,402
     - 9,947.8
   * - release-1.10-eco3
     - 746c34f
     - 2
     - metal-only ECO with the event hold, rebuilt from synthesis, sign-off with release bars, PASS, own checks PASS
     - +64.6
     - 0
     - +11.6
     - 0
     - 0
     - 56,771
     - 8,936.9
   * - release-1.10-rf-eco4
     - 1b2f3c3
     - 2
     - metal-only ECO of the derivative with the event hold, rebuilt from synthesis, sign-off with release bars, PASS, own checks PASS
     - +163.2
     - 0
     - +13.3
     - 0
     - 0
     - 58,506
     - 9,028.9
   * - release-1.10-900-eco1
     - 1b2f3c3
     - 2
     - ECO at 900 MHz with the event hold, rebuilt from synthesis, sign-off with release bars, PASS, own checks PASS
     - +23.3
     - 0
     - +14.2
     - 0
     - 0
     - 56,245
     - 8,796.5
   * - release-1.10-x4-eco1
     - 1b2f3c3
     - 4
     - ECO at four lanes with the event hold and leaves beside start leaves, rebuilt from synthesis, sign-off with release bars, PASS (second attempt; the first lost its sign-off to the memory limit as the third sign-off run on the machine), own checks PASS
     - +48.7
     - 0
     - +14.8
     - 0
     - 0
     - 63,402
     - 9,947.8
   * - trace-1.9-900-eco1
     - 77b1909
     - 2
     - functional ECO at 900 MHz of release 1.9 rebuilt on its start, final DEF equal to release 1.9's; its path into ``u_csr.length_entry[0][20]`` timed on the open extractor's wires
     - +13.0
     - 0
     - +16.1
     - 0
     - 0
     - not kept
     - not kept
   * - trace-1.10-900-eco1
     - 1b2f3c3
     - 2
     - final database of release-1.10-900-eco1 timed on the layout tool's and the open extractor's wires (+22.4 ps on the latter)
     - +16.4
     - 0
     - +16.1
     - 0
     - 0
     - 56,245
     - 8,796.5
   * - fix-1.11-900-eco1a
     - c22db50
     - 2
     - functional ECO at 900 MHz repaired on the open extractor's wires (+29.9 ps on them)
     - +6.2
     - 0
     - +14.8
     - 0
     - 0
     - not kept
     - not kept
   * - record-1.11-900-eco1-first
     - c22db50
     - 2
     - the same, sign-off record, PASS; own checks FAIL (views check: ``scan_in[7]`` hold 0.3 ps over its budget at FF), stopped after it
     - +30.7
     - 0
     - +16.1
     - 0
     - 0
     - not kept
     - 8,800.1
   * - fix-1.11-900-eco1b
     - working tree before c29dfed
     - 2
     - the same with hold repaired once more on the layout tool's wires, ``signoff run --only slack,electrical`` PASS, views check PASS
     - +30.7
     - 0
     - +16.1
     - 0
     - 0
     - 56,299
     - not kept
   * - record-1.11-900-eco1
     - c29dfed
     - 2
     - the same, sign-off record, PASS, own checks PASS
     - +30.7
     - 0
     - +16.1
     - 0
     - 0
     - 56,299
     - 8,800.3
   * - release-1.11-900-eco1
     - 3dffc2b
     - 2
     - ECO at 900 MHz repaired on sign-off's extraction and hold again on the layout tool's, rebuilt from synthesis, sign-off with release bars, PASS, own checks PASS
     - +30.7
     - 0
     - +16.1
     - 0
     - 0
     - 56,299
     - 8,800.3

Records
-------

* *Choice of LANES* (``lanes_trial.rst``): both lane counts synthesized and
  placed; two lanes come nearest the planned cell count.
* *First full sign-off* (``first_signoff.rst``): static drop on VSS over the
  limit at the gap-list macros, and the grid fix.
* *Sign-off of the frozen RTL* (``signoff_frozen.rst``): SIGNOFF PASS.
* *Sign-off after the reset-valid change* (``signoff_final.rst``): SIGNOFF
  PASS with every own check, after a fix to the scan shift check's tracing.
* *Timing margin by class of path* (``margins.rst``): worst setup and hold
  by class, the path behind the +8.6 ps hold at FF, and the hold buffers.
* *Closure on the frozen outline* (``closure.rst``): SIGNOFF PASS with the
  outline goal and every own check.
* *Release 1.0* (``release_1_0.rst``): SIGNOFF PASS with the release bars
  from a clean checkout, every own check, and the hand-off views.
* *900 MHz grade* (``grade_900.rst``): the plan by class of path, trial
  900-a with the SLVT views, the repair stage after routing, and run
  closure-900 with SIGNOFF PASS and every own check.
* *Release 1.1* (``release_1_1.rst``): both grades with SIGNOFF PASS under
  the release bars from a clean checkout, every own check, and the views
  check failing on the views of release 1.0.
* *Four-lane derivative* (``x4_derivative.rst``): the outline from the
  first synthesis, the window band and the scan order judged at placement
  and at the tree, run x4-a and its views check, the clock pin buffer, and
  run x4-record with SIGNOFF PASS and every own check.
* *Release 1.2* (``release_1_2.rst``): the two grades and the derivative
  with SIGNOFF PASS under the release bars from a clean checkout and every
  own check, and run limits-900 under the 900 MHz grade's own limits.
* *Hold buffers and power of release 1.2* (``measure_1_2.rst``): hold
  buffers by endpoint, power by group and component, and cells and leakage
  by threshold voltage on the three release-1.2 databases, and the plan.
* *Hold, area and power recovery for release 1.3* (``recovery_1_3.rst``):
  trials a to d on both grades and the derivative, the record runs and
  the release runs.
* *Stripe length queue ECO for release 1.4* (``eco1_1_4.rst``): the own
  checks side by side and the base rebuilds, what failed on the way to the
  ECO, the setup trials, and the record and release runs of the three ECO
  configurations.
* *Spare cells and the metal-only ECO for release 1.5*
  (``spare_eco_1_5.rst``): the start rebuilt byte for byte, what failed on
  the way to both ECOs, and the record and release runs of
  ``rle_slice-eco2`` and ``rle_slice-eco3`` with ``rle_slice-eco1`` again.
* *The register-file derivative and release 1.6* (``rf_1_6.rst``): the
  released layouts rebuilt byte for byte, the window store trials, what
  failed on the way to ``rle_slice-rf``, and the record and release runs of
  ``rle_slice-rf`` and ``rle_slice-eco3``.
* *The register-file derivative at its setup aim, and release 1.7*
  (``rf_1_7.rst``): the released layouts rebuilt byte for byte, the lane
  order at the present column step, four attempts on ``rle_slice-rf``, the
  metal-only ECO ``rle_slice-rf-eco4`` against its plan, and the record
  and release runs.
* *Release 1.8* (``release_1_8.rst``): the function checks of the
  ``rle_slice-rf-eco4`` bench with both resets together and the random
  accesses of QUEUE_FULL_IRQ, and the release run of ``rle_slice-rf-eco4``.
* *Release 1.9* (``release_1_9.rst``): the assertions armed by the first
  reset with the netlists' hashes, the function checks of the
  ``rle_slice-rf-eco4`` bench with its remaining cases, the release runs
  of the four configurations that a chip takes, and the time of each CI
  step.
* *Release 1.10* (``release_1_10.rst``): the event hold and its bench, the
  ECO scripts' register match and the functional ECO's new clock leaves,
  the rebuilt start of the product, the record and release runs of the four
  configurations that a chip takes, and CI with mutants and coverage on
  them.
* *Release 1.11* (``release_1_11.rst``): the slower path of the 900 MHz
  ECO traced to its placement and to the repair's extraction, the repair
  on the open extractor's wires, the views check that failed on the first
  record run and the hold pass that mended it, and the record and release
  runs of ``rle_slice-900-eco1``.
