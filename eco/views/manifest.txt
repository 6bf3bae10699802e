# Hand-off views of duc, written by make handoff
commit	08ae53a
database	build/flow/results/asap7/duc/eco/6_final.odb, 2026-12-26 16:19 UTC
duc.gds	593072e627876e330cd5a48fdeb0f5a93af9e99a
duc.spef	405cec115bc89706a8b33c3c41b839e136c2a90c
duc.lef	58868d5d8ddcc1bf26b8d8209bbe72679e2a5381
duc.v	2a44f3e4fe578557151877fab9315f982d3483c6
duc_lvs.v	1bc28e02cf555aa520081519f425baa3273c948f
duc_pin_order.tsv	128dbd8b9fcd053b648e90ff179beabd55a17e7f
duc_func_n.sdc	53f6adfa0d78870dde360390a0f169ea7f46a1e9
duc_func_w.sdc	3a74b27814bedbfe28fa3fb1b6f9cd56e23e06cf
duc_shift.sdc	11cee0c7166badb443e88e050cb292a5e83feac8
duc_func_n_FF.lib	c1df8284136e3987782ca80e2eb78ffdaf456c83
duc_func_n_FF_early.lib	8ca65b867287abdc1306064cb5ed69390ccf9880
duc_func_n_SS.lib	1807aa5c564512c6d8be4475c34bd4f69b13f45e
duc_func_n_SS_early.lib	dacf9afa72f3d6eb975620a196dfbd37de6cc319
duc_func_w_FF.lib	592b4593a70974994f9ae6e18c9f7774d706669a
duc_func_w_FF_early.lib	bdbf70a19f21c0eef9637392c609e2f94c7600a5
duc_func_w_SS.lib	e9685b58d38858e76c9c574c3ea214a963dfab39
duc_func_w_SS_early.lib	d4928bcf8cf8ca3cf658fe309739af212a556f51
duc_shift_FF.lib	91a37aefb74370e83ccd08f7a9e0fdf41b21349d
duc_shift_FF_early.lib	a1f48f45b30ee7f880460592b204c1ab015890e0
duc_shift_SS.lib	f8cc6a0449cc94c49d4cd3d9e4bb2f061d48982a
duc_shift_SS_early.lib	ba79f226a3511da02ee33ed1d28f060844d39436
