# scripts/base_fingerprint.py from route-12, the release 1.1 layout as the sign-off run signoff-7 judged it
die 0 0 289926 209250
core 3024 3240 286902 206010
rows 2878 7e948417ef56d477
instances 590937 f75b04276d18dd94
group FILLER 449231 5e70c6087de642e1
group PHY 5756 e1e390412b047685
group TAP 1784 18944ad2a34cd27c
group clk 7 2d4c6f5e0e22c68f
group clkbuf 3830 274a4a849dcecad5
group core 1 e469d37a988d96ca
group ctrl 2 229664d1d0058ff4
group hold 4227 c08d3e174763b2b2
group input 338 5b5bfcdd1d62a4b2
group link 1 e95e646d35217971
group load 724 666c286124cb9ce9
group output 134 4d638f4ed673ba2b
group pins 1 ef34b2a7e61bce90
group port 1 f456b3ca004a7df0
group rebuffer 12782 24a2d9e03ec346f2
group remap 2437 c228d6311b120ba8
group rst 2 13e24a4cd5702904
group spare 2232 66bc1db2aef6b6e0
group u_bipred_park 580 c0dfa6d3a8b9803f
group u_block_sched 2888 792dc0c1ff09c753
group u_combiner 4460 6dd05d45b7c045d9
group u_ctrl_regs 10750 008b2b0fd5a05978
group u_desc_queue 874 47a30f4197576a5a
group u_desc_slice 466 6f8f42061f82153b
group u_fabric_port 1624 a15a588701bbeec6
group u_il_path 46046 46d9a5f8f2b77f28
group u_rec_out 475 7eff92c3b69aac73
group u_resid_buf 863 4909848890a383bf
group u_resid_slice 145 1a51880c04a139e1
group u_tp_path 37504 02e14b56fbf7479f
group unnamed 772 a0e252f7b713907a
region r0c0 13266 e309ef7c8196e875
region r0c1 24468 883560e751e34bc6
region r0c2 36280 1e154e03650c260a
region r0c3 50140 187686dae76e2062
region r1c0 27142 1f1bdbbd5d60d37b
region r1c1 38842 f31e6b6a7988e3c7
region r1c2 52090 75ab925fcdf35f73
region r1c3 48105 1945e5d39b282b6c
region r2c0 42069 61399506beb4133b
region r2c1 68987 06c9c25a07eafe68
region r2c2 24825 008447058abe7b52
region r2c3 14766 1c58f080766fb2f7
region r3c0 32504 843ec14e61ceeb0f
region r3c1 59588 7dca7c46a0c123b4
region r3c2 28380 50b8fd1b03211836
region r3c3 29485 6f9ce6c4147071fa
master AND2x2_ASAP7_75t_L 1744
master AND2x2_ASAP7_75t_SL 943
master AND2x4_ASAP7_75t_L 39
master AND2x4_ASAP7_75t_SL 111
master AND2x6_ASAP7_75t_L 7
master AND2x6_ASAP7_75t_SL 21
master AND3x1_ASAP7_75t_L 684
master AND3x1_ASAP7_75t_SL 230
master AND3x2_ASAP7_75t_L 87
master AND3x2_ASAP7_75t_SL 129
master AND3x4_ASAP7_75t_L 4
master AND3x4_ASAP7_75t_SL 5
master AND4x1_ASAP7_75t_L 134
master AND4x1_ASAP7_75t_SL 104
master AND4x2_ASAP7_75t_L 17
master AND4x2_ASAP7_75t_SL 66
master AND5x1_ASAP7_75t_L 422
master AND5x1_ASAP7_75t_SL 108
master AND5x2_ASAP7_75t_SL 4
master AO211x2_ASAP7_75t_L 1
master AO211x2_ASAP7_75t_SL 2
master AO21x1_ASAP7_75t_L 4752
master AO21x1_ASAP7_75t_SL 817
master AO21x2_ASAP7_75t_L 19
master AO21x2_ASAP7_75t_SL 222
master AO221x1_ASAP7_75t_L 885
master AO221x1_ASAP7_75t_SL 320
master AO221x2_ASAP7_75t_L 54
master AO221x2_ASAP7_75t_SL 225
master AO222x2_ASAP7_75t_L 475
master AO222x2_ASAP7_75t_SL 103
master AO22x1_ASAP7_75t_L 320
master AO22x1_ASAP7_75t_SL 315
master AO22x2_ASAP7_75t_SL 70
master AO31x2_ASAP7_75t_L 1
master AO31x2_ASAP7_75t_SL 4
master AO32x1_ASAP7_75t_L 7943
master AO32x1_ASAP7_75t_SL 3219
master AO32x2_ASAP7_75t_L 56
master AO32x2_ASAP7_75t_SL 265
master AO331x1_ASAP7_75t_L 266
master AO331x1_ASAP7_75t_SL 115
master AO331x2_ASAP7_75t_L 1
master AO331x2_ASAP7_75t_SL 5
master AO332x1_ASAP7_75t_L 2068
master AO332x1_ASAP7_75t_SL 421
master AO332x2_ASAP7_75t_L 57
master AO332x2_ASAP7_75t_SL 10
master AO33x2_ASAP7_75t_L 296
master AO33x2_ASAP7_75t_SL 81
master AOI211x1_ASAP7_75t_L 6
master AOI211x1_ASAP7_75t_SL 3
master AOI21x1_ASAP7_75t_L 203
master AOI21x1_ASAP7_75t_SL 210
master AOI221x1_ASAP7_75t_L 1
master AOI221x1_ASAP7_75t_SL 5
master AOI22x1_ASAP7_75t_L 235
master AOI22x1_ASAP7_75t_SL 34
master AOI22xp5_ASAP7_75t_L 186
master BUFx10_ASAP7_75t_L 191
master BUFx10_ASAP7_75t_SL 284
master BUFx12_ASAP7_75t_L 73
master BUFx12_ASAP7_75t_SL 26
master BUFx12f_ASAP7_75t_L 55
master BUFx12f_ASAP7_75t_SL 384
master BUFx16f_ASAP7_75t_L 29
master BUFx16f_ASAP7_75t_SL 58
master BUFx24_ASAP7_75t_SL 10
master BUFx2_ASAP7_75t_L 4870
master BUFx2_ASAP7_75t_SL 1061
master BUFx3_ASAP7_75t_L 463
master BUFx3_ASAP7_75t_SL 2300
master BUFx4_ASAP7_75t_L 1753
master BUFx4_ASAP7_75t_SL 93
master BUFx4f_ASAP7_75t_L 44
master BUFx4f_ASAP7_75t_SL 619
master BUFx5_ASAP7_75t_L 290
master BUFx5_ASAP7_75t_SL 285
master BUFx6f_ASAP7_75t_L 334
master BUFx6f_ASAP7_75t_SL 1219
master BUFx8_ASAP7_75t_L 72
master BUFx8_ASAP7_75t_SL 98
master CKINVDCx16_ASAP7_75t_L 1
master CKINVDCx16_ASAP7_75t_SL 1
master CKINVDCx20_ASAP7_75t_L 6
master CKINVDCx20_ASAP7_75t_SL 1
master FAx1_ASAP7_75t_L 5176
master FAx1_ASAP7_75t_SL 2525
master FILLER_ASAP7_75t_L 341429
master FILLER_ASAP7_75t_SL 69289
master FILLERxp5_ASAP7_75t_L 30439
master FILLERxp5_ASAP7_75t_SL 8074
master ICGx2_ASAP7_75t_L 917
master ICGx2_ASAP7_75t_SL 8
master ICGx3_ASAP7_75t_SL 1
master ICGx8DC_ASAP7_75t_SL 15
master INVx11_ASAP7_75t_L 13
master INVx13_ASAP7_75t_L 4
master INVx13_ASAP7_75t_SL 1
master INVx1_ASAP7_75t_L 17248
master INVx1_ASAP7_75t_SL 4611
master INVx2_ASAP7_75t_L 1389
master INVx2_ASAP7_75t_SL 1895
master INVx3_ASAP7_75t_L 286
master INVx3_ASAP7_75t_SL 665
master INVx4_ASAP7_75t_L 149
master INVx4_ASAP7_75t_SL 389
master INVx5_ASAP7_75t_L 62
master INVx5_ASAP7_75t_SL 110
master INVx6_ASAP7_75t_L 29
master INVx6_ASAP7_75t_SL 106
master INVx8_ASAP7_75t_L 37
master INVx8_ASAP7_75t_SL 46
master MAJx2_ASAP7_75t_L 232
master MAJx2_ASAP7_75t_SL 293
master MAJx3_ASAP7_75t_SL 2
master NAND2x1_ASAP7_75t_L 783
master NAND2x1_ASAP7_75t_SL 393
master NAND2x2_ASAP7_75t_L 4
master NAND2x2_ASAP7_75t_SL 11
master NAND2xp5_ASAP7_75t_L 372
master NAND3x1_ASAP7_75t_L 1
master NAND3x1_ASAP7_75t_SL 8
master NAND3x2_ASAP7_75t_SL 1
master NOR2x1_ASAP7_75t_L 1076
master NOR2x1_ASAP7_75t_SL 289
master NOR2x2_ASAP7_75t_L 12
master NOR2x2_ASAP7_75t_SL 19
master NOR2xp33_ASAP7_75t_L 372
master NOR3x1_ASAP7_75t_SL 4
master NOR3x2_ASAP7_75t_SL 1
master OA211x2_ASAP7_75t_L 419
master OA211x2_ASAP7_75t_SL 89
master OA21x2_ASAP7_75t_L 1170
master OA21x2_ASAP7_75t_SL 244
master OA222x2_ASAP7_75t_L 1508
master OA222x2_ASAP7_75t_SL 296
master OA22x2_ASAP7_75t_L 3529
master OA22x2_ASAP7_75t_SL 233
master OA31x2_ASAP7_75t_L 1
master OA31x2_ASAP7_75t_SL 1
master OA331x1_ASAP7_75t_L 1186
master OA331x1_ASAP7_75t_SL 193
master OA331x2_ASAP7_75t_L 52
master OA331x2_ASAP7_75t_SL 30
master OA332x1_ASAP7_75t_L 2817
master OA332x1_ASAP7_75t_SL 330
master OA332x2_ASAP7_75t_L 18
master OA332x2_ASAP7_75t_SL 27
master OA33x2_ASAP7_75t_L 141
master OA33x2_ASAP7_75t_SL 64
master OAI21x1_ASAP7_75t_L 848
master OAI21x1_ASAP7_75t_SL 336
master OAI22x1_ASAP7_75t_L 984
master OAI22x1_ASAP7_75t_SL 97
master OAI22xp5_ASAP7_75t_L 186
master OR2x2_ASAP7_75t_L 1514
master OR2x2_ASAP7_75t_SL 972
master OR2x4_ASAP7_75t_L 36
master OR2x4_ASAP7_75t_SL 54
master OR2x6_ASAP7_75t_L 10
master OR2x6_ASAP7_75t_SL 36
master OR3x1_ASAP7_75t_L 158
master OR3x1_ASAP7_75t_SL 165
master OR3x2_ASAP7_75t_L 8
master OR3x2_ASAP7_75t_SL 74
master OR3x4_ASAP7_75t_L 5
master OR3x4_ASAP7_75t_SL 22
master OR4x1_ASAP7_75t_L 70
master OR4x1_ASAP7_75t_SL 47
master OR4x2_ASAP7_75t_L 6
master OR4x2_ASAP7_75t_SL 39
master OR5x1_ASAP7_75t_L 106
master OR5x1_ASAP7_75t_SL 95
master OR5x2_ASAP7_75t_L 3
master OR5x2_ASAP7_75t_SL 15
master SDFHx1_ASAP7_75t_L 25596
master SDFHx1_ASAP7_75t_SL 266
master SDFHx2_ASAP7_75t_L 9
master SDFHx2_ASAP7_75t_SL 116
master SDFHx3_ASAP7_75t_L 2
master SDFHx3_ASAP7_75t_SL 13
master TAPCELL_ASAP7_75t_L 7540
master TIEHIx1_ASAP7_75t_L 28
master TIELOx1_ASAP7_75t_L 555
master XNOR2x1_ASAP7_75t_L 231
master XNOR2x1_ASAP7_75t_SL 230
master XNOR2x2_ASAP7_75t_L 1376
master XNOR2x2_ASAP7_75t_SL 98
master XOR2x1_ASAP7_75t_L 260
master XOR2x1_ASAP7_75t_SL 105
master XOR2x2_ASAP7_75t_L 3565
master XOR2x2_ASAP7_75t_SL 162
master fakeram7_256x32 2
master fakeram7_64x256 1
master fakeram_256x128 11
master fakeram_256x64 1
gds 1/0 590957
gds 1/251 583382
gds 2/0 5913220
gds 3/251 583382
gds 7/0 2366984
gds 10/0 1972375
gds 11/0 550891
gds 12/0 591322
gds 13/0 591322
gds 16/0 2124088
gds 17/0 2202027
gds 18/0 6192429
gds 88/0 2299999
gds 97/0 107841
gds 98/0 483114
gds 100/0 590955
gds 235/0 1
