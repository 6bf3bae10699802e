# Hand-off views of duc, written by make handoff
commit	9a8dd7f
database	build/flow/results/asap7/duc/eco/6_final.odb, 2026-12-26 12:42 UTC
duc.gds	89201c8317919401379bac35c9ecab6d27139b31
duc.spef	3d5f39c985b54637be258b44718520982659a119
duc.lef	58868d5d8ddcc1bf26b8d8209bbe72679e2a5381
duc.v	67059f6909101a725df01da1f5ec8fec5a7788b3
duc_lvs.v	c75564471aacaaa1c98842d4dcf5434daecf3cf7
duc_pin_order.tsv	128dbd8b9fcd053b648e90ff179beabd55a17e7f
duc_func_n.sdc	ec4a73e9eb9b59f40cefb4fbd9e23be0bab79e62
duc_func_w.sdc	67a3a4b11febc006b0fc6bef88d65ce379d20bfc
duc_shift.sdc	1f97c73b6cdf4a8ddfa639d73ceac2e4c3bc6b1b
duc_func_n_FF.lib	8425719247dec8941feb62ae98937516e00e0554
duc_func_n_FF_early.lib	ee72544aed7c8a01f2ab2d6e18e9faa22419b869
duc_func_n_SS.lib	cc234fa0baccf108b028b0be75643fd0beb9e035
duc_func_n_SS_early.lib	7fcdb0390fea3a171e2f5579cdfd5e6fbf2f80be
duc_func_w_FF.lib	ab952b6ef795986266ab07789f3415ca536e1b7d
duc_func_w_FF_early.lib	2edb44e715e9e9f1df6a3b564a602d6db3a2dd3c
duc_func_w_SS.lib	0a5df9bb722a54d2f83e8412bcfc6e17b3e27461
duc_func_w_SS_early.lib	5dceae348e0ff51d5f77d2a2277712ee95cb9895
duc_shift_FF.lib	2a318d48212af631988df661b1c94b34f2705c8c
duc_shift_FF_early.lib	568ea5cc8165680e069dbbfa293b9e8d37e0c82f
duc_shift_SS.lib	866834f779d0646b17c052212897d0b3592d71dc
duc_shift_SS_early.lib	4ee7e2824981b60dcab1a5a378de38cc2c8dfa5d
