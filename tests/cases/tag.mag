800003c4
c00002de
4000046d
4000029b
40000291
4000073b
400006e4
4000029c
400006cf
4000034b
40000247
000004a0
400003a9
000001be
c0000760
c000070d
4000138b
40003aa6
400008ed
80000810
c000060b
800001bb
40000443
800002a9
40000280
800004eb
400004ed
8000029d
40000362
40000859
800001e6
400003db
800004a8
c000021b
400002b8
40000757
400003b2
c0000367
c0000410
40000604
40000282
800003f1
800002f0
4000048e
40000596
400006c5
40000201
c00002b3
c0000615
40000715
40000455
c000051d
4000024a
c00004a6
400007af
40000559
400002e5
0000022e
c00005bc
c000041e
c000046b
4000038f
400003f5
400007af
c00006b8
40000440
40000323
400003aa
000002a7
400004d9
800003e7
c0000244
00000120
40000584
800007e4
800004bf
400008ff
400004bd
8000069f
80000574
40000604
c0000579
c00006ec
400002a3
00000480
000005cc
c00004a4
000001d5
400004ce
c00004d1
c00004ae
400009f9
80000491
800002cb
400002ce
40000471
00000408
800003e1
c00001e5
80000372
40000248
c000033e
c00003ae
c00003ef
80000460
c0000282
c00006a1
80000374
000003f7
c000044e
c00008e6
80000aaa
c0000571
00000447
80000635
8000038e
800003e3
8000041b
c0000465
800005ed
80000431
40000279
80000b1a
c00006c3
000002c4
800003a3
80000291
c0000423
800002a9
800001fa
80000394
8000023e
c00005b8
c0000596
800009d7
c0000394
000003c5
40000178
c0000510
000002eb
c0000261
c0000452
00000482
c0000633
8000041f
00000118
c00003cb
00000445
00000400
80000632
8000038c
800002ac
0000060d
0000022d
c0000436
8000045b
8000075d
800004c7
80000425
00000525
000003bf
80000323
800004a0
00000351
80000536
c0000314
8000036d
80000746
00000635
80000278
c0000495
000002f0
c00002d1
000003f5
000003d4
c0000197
00000573
000002a5
00000504
00000906
80000504
000003a7
c00003b5
0000030f
00000354
800000e8
00000520
800003cc
000001dc
c00003fb
c000017b
800002bb
00000226
0000070c
0000025c
c0000580
c0000170
c0000193
c0000457
80000a66
80000496
800006bd
c000056b
8000018c
80000470
000001e5
000003fc
000003e4
c0000600
c00004ba
8000062a
c00005c9
00000473
c000063e
c00008d2
000003a0
000007a1
80000523
00000178
800002e6
80000411
80000577
80000225
800003df
c00002cc
00000557
000006a9
800006c2
000002dc
800004a5
800003e3
00000424
c0000503
800003e2
8000028f
8000056a
8000066f
8000069a
8000024b
80000408
8000052f
80000679
800004d1
8000015d
80000241
000007e7
c0000516
80000356
c00002c6
000003dd
c0000331
c00004d5
0000058d
00000344
80000421
c0000439
400003c9
000003a6
400007bd
400006a1
80000476
800004e3
40000348
00000406
80000664
800005d0
400002fd
80000375
40000392
400006b6
40000627
c00001e9
400004e3
400006ff
0000086a
800004ab
c0000483
c00006cb
400004a1
0000068d
c00004bc
c000038f
40000524
c000053b
8000060c
800004a2
8000060f
800003e3
c0000394
800003b6
00000246
400003fa
400005fe
80000722
40000632
800006fc
0000034d
80000380
800004a7
40000507
40000631
40000672
400004fc
c00006b7
400004c1
400003dd
4000057a
400002ec
4000039a
80000609
80000ba4
c0000506
80000557
80000280
80000481
80000731
c0000553
000003c1
c00007c8
c000048b
c000039c
c0000509
00000544
400003f3
000003bd
c00007bb
40000402
c0000617
8000045b
c00004c9
c00005b4
c00004ec
c0000870
40000673
c000061b
40000393
400004dc
40000376
c00004c6
c000031a
40000340
40000a68
c0000478
c000045c
c00003a2
c0000436
400003f3
400006cb
c00003a4
c000075e
00000203
c0000285
80000293
4000049a
40000130
c00017bd
c0003d20
c0000b65
80000182
80000509
800002dc
00000273
400002d2
c0000503
c0000429
800004e7
40000341
c000051c
80000296
c00005fc
40000504
40000717
c000029c
c00002a9
c000042b
40000365
8000039f
4000038b
c0000455
800004cb
c0000867
0000045a
c000059f
800004fa
80000679
c0000814
80000567
c00007df
00000352
80000362
c000034c
c00003f1
4000042b
0000050d
000005fe
c00005a1
c0000429
40000548
00000273
80000418
8000054d
c00007a8
c0000bc2
80000686
8000052c
80000308
400007e7
4000040b
400004cd
c0000529
400004e8
800006bb
80000538
80000495
8000048b
400003ac
80000517
400005f0
4000056e
00000506
400007b5
40000502
c0000225
40000491
4000057f
40000615
400007a9
4000030f
c000053c
c00004b7
80000482
80000548
c000060d
c00005e7
80000433
0000070e
400005c1
8000033f
c000054a
8000059a
80000548
40000540
400009bb
40000584
80000365
400006b4
40000306
80000471
800003e9
80000204
c000039d
8000028d
80000352
40000665
c0000436
c0000483
0000021f
80000796
800002d1
80000475
800002f9
8000028b
400003d2
4000045a
4000030e
40000181
0000046d
000003e9
c00002ac
800001ac
c000029d
00000821
c0000437
4000029f
000003d2
80000548
8000042b
80000434
40000246
000005b0
80000297
80000553
800001fb
80000431
80000392
000002b8
80000435
80000402
80000314
400002a2
000001b5
8000042d
800001c0
0000046f
4000028c
00000154
8000068e
800006e2
000002fb
8000053a
400006b5
800002ed
40000210
000002c4
80000479
8000043a
0000028a
8000046c
8000050c
8000050f
00000267
800008a9
80000720
00000645
00000540
0000041d
80000481
c0000187
00000837
00000662
000004b8
00000386
0000063a
00000577
c00004e1
800003d1
4000018c
00000644
00000441
00000442
000002cb
40000860
4000081b
80000321
400005ab
0000083b
0000057b
c0000348
8000083e
80000683
800005ad
8000047a
800002d3
00000561
800004a1
80000534
00000301
800003aa
800006f7
400005a1
00000447
8000030c
80000310
40000183
80000395
8000036d
80000511
000004d0
00000994
00000339
0000058b
0000015d
800002f0
000003dc
800004dc
80000685
8000028e
000007ce
800001e8
c0000487
80000785
800005bb
000002bf
c0000456
000008f0
c0000439
00000648
00000a53
00000b61
00000724
00000841
800004c9
000007b7
40000347
400004d2
00000938
00000440
800003fc
c000051c
8000079e
0000098f
00000788
00000c0a
0000064e
c0000278
00000776
000007cb
00000384
80000421
0000034b
400001e9
800008ac
c000023e
0000051b
400001ee
c000036c
40000347
000005ba
80000270
4000039e
4000051f
80000469
000007a7
80000282
80000503
4000024f
80000524
800002e0
80000314
8000030c
000005ba
000005fc
80000524
00000168
40000384
00000664
800004ba
800005ff
800003eb
40000176
0000058f
400002ff
c00001d9
8000072b
000003ee
00000656
c0000408
800006c1
400009a7
40000633
000002e4
400001ff
800006a8
800007d4
800006dc
8000053e
000007d2
000005d1
0000063b
c0000338
c0000510
80000869
0000079e
8000056f
800004de
80000334
0000046b
000007ab
800007b7
800004ee
8000049f
80000304
40000223
80000403
80000b5e
8000023c
40000252
4000040c
000003f6
00000236
80000236
800004b4
800004f2
80000497
80000632
00000b9f
000008d6
00000784
00000638
8000037d
80000460
0000088f
4000026b
80000b26
8000067c
80000631
80000857
000004fc
400001b5
800008c9
00000324
8000041f
000001ef
80000756
00000200
80000808
80000819
000002df
80000636
c0000249
000006bc
00000916
00000499
0000062a
8000040a
c0000178
00000620
00000951
80000662
800004b3
8000046f
40000258
00001614
00003be7
00000ae3
800003ea
80000500
000003b5
00000625
00000962
00000575
80000548
8000066e
000005fb
0000059f
00000772
800004a2
800004f6
c0000287
80000638
80000ae2
8000084c
000004e3
40000153
8000055f
00000243
8000076a
8000069d
000003de
000005bb
800003b4
40000136
000004c1
800004bd
800003a7
00000749
800000e1
c000008b
000008be
0000062a
00000ad7
0000073e
8000045d
00000311
80000256
80000674
800005ff
0000027a
000005da
00000542
80000350
80000464
000006f5
0000041f
80000639
800006ea
00000288
800005e9
400006a9
c00005b0
80000163
40000727
400007ae
c0000155
400006f6
400003d8
c00003d3
400003ac
c000024d
c0000280
40000312
80000490
4000034d
40000279
400003cb
400004a5
40000338
c0000c6c
c00007d7
4000066d
00000429
c00002ce
4000047a
40000410
40000515
8000017b
4000069f
400004cc
4000018b
4000034a
40000699
40000598
400002ef
4000035b
c0000596
4000014f
c0000323
4000033d
400004e2
400006f5
4000056d
40000178
800001c3
c0000528
800002a1
4000024c
c0000370
400004cc
400004e3
400002fd
400003dd
c0000220
000001dc
c00002b3
400001d0
c00004ac
c000053c
c00003a1
00000327
4000044b
400003e4
400004cb
400002c9
c0000465
c0000982
80000280
c00003f1
40000404
c0000652
40000212
c0000667
800001d1
c0000538
c00007ef
400002dc
c000047e
40000341
c000025d
c00003d6
400006e3
800000fa
400003eb
000002ce
c000031d
800003c1
c0000488
40000478
40000412
400004fa
c00005f8
c0000310
c000095f
000003cb
c000057c
4000055f
c0000232
c0000867
c000063f
4000040e
400006b6
400002b6
4000023e
c000039e
40000532
400003cb
80000374
40000551
400006cb
400004f7
80000112
00000303
c0000708
c00005f9
4000030a
400000f6
80000221
c00006be
c0000867
00000174
40000365
400003e8
c00003c5
c0000265
c000060e
800003ef
c0000355
000001e2
c0000450
c0000665
400003d7
40000298
800002bd
800003ed
400005cc
00000222
c00004f8
80000347
c00004b1
400002d6
00000313
00000682
c000076b
400006c7
800003ad
40000589
c00004e9
80000464
800004ac
c0000533
80000743
00000397
400002e1
800002f4
c000046b
c0000515
800004d0
400004ef
80000219
000003d5
c00002db
000005d5
800007f0
80000351
0000040c
8000033f
000006db
8000031b
8000053c
8000061b
c0000139
80000581
4000023d
400005d3
000002cf
c00005a7
8000030c
800006d7
40000310
c00002b4
c00003d9
00000624
0000045e
c00003e7
c0000477
c0000450
000003b3
40000319
400002b7
80000326
400003b5
0000062a
8000049d
000009af
80000331
0000066d
80000381
40000424
800003e0
8000031d
c00003fc
80000539
800006e8
00000488
80000170
800003c4
c0000285
00000691
c0000328
c0000258
c000037e
000007df
00000617
80000328
8000042f
800005ef
000006ce
00000b20
4000041a
800006c6
00000534
800003fc
000005d5
80000b95
80000b70
00000759
000005c2
80000434
400003ce
000005f6
8000063f
800002a1
00000327
0000061b
800004e6
0000075a
000002fd
800007e3
8000022f
000009bd
000007c2
00000200
000008ae
00000703
8000030e
0000038d
000003f4
80000853
80001298
80003b08
80000762
800007a2
000003f7
00000166
80000345
