87564bd71905b526f11d2bc55a19b33d158ca29b95b5057c4c4c0bb1635b8b56  rtl/ufr_aligner.sv
fb783ef97c3a54db1063f61814f5eba14a3acbcda12ae451e4ab45fdee98fe2b  rtl/ufr_axil.sv
dd03f73c5804963ecc949c39f86ed25f5a89d7fa8e8a316435a65d9b50460f44  rtl/ufr_block_dec.sv
431865875f69f8c8e9ea0f69347333d7c4eb5fd9f8be0574c5ee69b6c46bbda6  rtl/ufr_buf_mgr.sv
e473e52578deb1229e64eb516a039970dda00a6474514de440ba94b6525e010e  rtl/ufr_clear_engine.sv
3afba93543953304a6eeaab8fbdba68e3dc823052f8d460ab5138dc590ec9038  rtl/ufr_clock_gate.sv
e648ffbeb414312b48c3cfe32a282a054e9a11f19e66efa9f1ffb30a3b8272e6  rtl/ufr_crc32.sv
15396074f360dbda6c4c81c2f4f61fbdcb9690c91da4fa144215e8e5f0103863  rtl/ufr_desc_queue.sv
2176f37c85573382862614e85e19f5d80412aee3f0c4ff792ce21dcdbc299508  rtl/ufr_drain.sv
8efa52801f575b518afc8e1dde46eaa53ba3a8e270b4dfed6b6bb69cd03eb76c  rtl/ufr_lane_arb.sv
f4831cc98d25b72033c623d209da2f97c6beb4097cf08658585832823b3c6bce  rtl/ufr_lane_fifo.sv
63c017116bc82aa19ed0cfe24607d8918b230662821809c95c88da4432244908  rtl/ufr_lane_rx.sv
6397f2d4e3bfea578d4fc4134e64f8b9176dffd2b6b5711a14c3c77cb103a5ed  rtl/ufr_out_fifo.sv
99e77b3b55428fd81c452a9d54e1501ebd0372b5349602a42b6dd3c9a1de6a8d  rtl/ufr_regs.sv
39539b2dc9d3a161952c5ef0156827cc1becdfb799d078511ef3732bdb714871  rtl/ufr_reset_delay.sv
8fb6034fc7aa5b076ed6350291f8b55ca54adcd1af54cdbd5172bcc49c82a7af  rtl/ufr_reset_sync.sv
8b49156d48259545c65c3b9c7a6bff12fe273f62d628a6168d7e1e139d817808  rtl/ufr_root_gates.sv
9a7f1ecb650d712187edfa471a02ba44f829b8f108cbf7eb91dd18312a3a7bc7  rtl/ufr_saturating_counter.sv
e36d7e402b0d438299a6ee7bf7c0ff76477ae5850c18fb003fd0039333302c49  rtl/ufr_sram_count.sv
3dcec75c529181e4f204abcd305d04c18bc06b7bd9a106b8864cac0e0e65fbea  rtl/ufr_sram_frame.sv
bcbe46cb1eab7577d981afc39542fcedfea5c55b3856f731bf9a7c29a4bc0c78  rtl/ufr_sram_llid.sv
14215a58113ac845efa34f19d135656ec0200429a3a9980a20e04135389a329b  rtl/ufr_sync.sv
6b85ff034bc8bba359ce0962aa640fab2f3d2efb19509528c92dd78075858aa2  rtl/ufr.sv
b7b2fca79d4a959ffa2010bcae3634c2dd3afca73f867295a8af7f95ab7e81e7  syn/ufr.v
093b030bcbd1c4d1dc31fd7a1efc75da3b7d804ab7fa9505079073b8c69284c5  final.v
b039f79db23063bbcf51f4788356aa0259a709927ced1c6aec713f4fbe6e1e66  final.def
66ffd905116ea03ee9ea64290db1693bdfdf777be1cf4cdf3df25473fe73178a  views/ufr.lef
