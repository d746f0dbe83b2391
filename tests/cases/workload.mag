00000867
000004aa
4000067d
400005b7
00000494
000009ab
0000038f
00000264
800005f4
c00004fb
00000547
4000058e
c00004a6
8000041a
0000033c
4000050b
8000066c
c0000420
00000603
00000567
800001aa
000003bd
4000070b
8000023c
000001dd
00000660
000005d8
00000380
80000436
000004e8
c000032c
00000457
800002df
00000237
800005a2
00000531
000004a5
800004a1
c0000398
8000069c
0000032d
000005a5
80000297
80000517
00000516
c000045b
800009dd
800007e1
800004f8
8000043e
8000051d
000006a0
80000529
80000432
800004fb
400003f5
c0000589
000004ee
8000080c
8000047f
800008a8
c000055d
00000157
40000493
800004fc
000002a0
8000031d
000004a3
80000623
80000535
800003ca
c00004b8
8000043a
8000053b
0000029b
00000241
800001fc
00000543
800003c2
c00003ab
80000330
000007b8
00000648
80000635
000004dd
4000054b
00000405
800005f2
800003f5
40000475
00000663
8000049d
800003da
400004d9
8000057f
000003e0
00000614
800006b0
8000044e
40000319
800001ad
000004cb
80000618
800002e2
0000043d
80000463
80000369
80000334
40000376
80000314
c0000432
c0000516
00000538
40000498
8000039a
c0000382
80000337
800005b4
800003e8
c0000582
8000046b
80000567
0000056c
00000521
0000028e
800001ba
80000576
000005e9
00000b50
c0000800
00000464
0000044e
00000406
000003b9
000003b5
80000285
00000620
80000380
00000868
4000065f
0000057f
00000346
4000030e
80000117
c00002df
00000119
400003f5
80000561
8000022a
400003cd
800001ba
c00002dd
8000055c
c00002a5
800002bd
8000044f
0000037c
80000564
80000263
800003a3
400004ff
c0000410
00000451
40000358
0000045e
80000404
80000622
80000515
c000031e
800004e0
00000669
00000545
0000048f
400004d0
80000985
40000438
400007de
40000709
c0000457
800004d0
0000026e
800002c7
8000026d
c00005b9
c0000679
c00005d9
00000393
000002ba
0000036c
c000041c
800003a7
000001b4
0000037b
c000025b
00000558
c0000578
800001db
0000042b
000005ab
c00002c5
80000279
80000594
00000374
80000570
000005c8
0000054f
c000033f
80000714
8000046e
c00003b8
800005f1
800003de
80000411
80000334
c0000553
8000040b
80000298
8000058f
80000535
800005fc
000006c9
80000410
800003ea
00000468
800003d5
00000581
000005c1
4000038d
800002ce
c00002f4
80000291
00000156
8000059d
8000024b
000001c0
800004c6
800003d7
0000049e
8000035f
40000709
800001ac
40000246
8000044e
400006c5
000002a7
800001f4
800001bf
00000238
800002c1
0000059c
4000043c
00000412
80000232
800002e1
80000601
8000042a
00000326
c00006e1
c00004bb
80000373
800001c3
800005cb
00000501
800001e3
c00001ac
c00003fa
000004fc
00000462
40000365
400004e0
000004fb
80000448
400004f7
400005d9
0000021e
00000541
000003f8
00000226
800005a9
800004ce
00000471
c00004b8
c00004f4
40000560
00000422
00000368
00000544
800002b4
000002a7
00000392
8000050b
4000034e
00000178
0000027d
00000240
80000549
800005bb
0000051b
80000169
800005c6
800003d0
800001e0
8000040b
800001c6
40000427
40000793
0000031d
00000520
800003a4
0000035c
00000536
00000113
00000565
80000454
800002e5
c00004a9
40000766
80000139
000002f4
800004fb
800004ed
00000460
000003dc
00000493
c00007da
0000018b
4000024d
40000575
800004fe
0000046e
c00007e8
80000501
00000659
000002dc
80000561
00000734
80000381
00000380
800002f7
000004c2
000006de
c000062d
8000070e
00000471
c000072a
00000358
40000412
400005a7
c00003af
00000404
40000382
800001be
0000036c
80000432
0000046d
40000317
8000055c
8000047f
000003d4
40000631
80000600
c0000444
800002b4
0000029c
800008a2
800002b3
000005aa
0000050d
0000038d
000003b6
8000026f
80000310
00000431
40000177
000002b1
000003bb
8000048a
800004d9
000003bc
800003c6
c000056e
800003b0
800006e8
00000481
0000040d
8000038e
800002e5
800002f1
80000348
00000557
000003a2
40000332
000004b2
00000673
80000391
80000427
4000040d
00000385
8000033e
00000610
00000336
0000063f
800003b4
80000264
800002e6
0000028b
4000038e
000002ef
00000571
80000208
800004e8
4000032b
00000523
0000056c
80000790
80000300
000002b8
00000663
8000054b
8000043d
00000343
80000321
000003cf
400003be
800001f1
80000282
00000221
800005ca
0000059c
000006cd
000004b9
800005ef
8000048d
0000039c
80000550
800005b7
00000228
4000045e
800002b9
0000032b
80000384
80000510
0000028f
800003a0
0000044e
0000037d
c00002df
8000038d
c00002f2
000002f1
80000323
80000478
000004f8
c000027c
000001ce
c0000602
800005d2
400005c4
000004e7
000003f6
000004ec
80000510
000004b4
000004a6
800003d6
c00004c9
000008d0
c0000564
4000052e
000002a0
8000045f
00000367
c00006b2
000002d1
80000628
8000037e
000004f6
000005cb
80000720
80000431
c000066d
800002c2
800004c1
80000850
800004ae
c0000268
800003eb
800008a5
000002b4
80000612
000004d6
8000023f
8000089f
40000695
c000080a
c0000745
00000466
00000332
000003ae
400002fc
800003e7
c0000241
800004e8
00000716
00000403
40000343
00000486
c00005d1
800004a1
800003ff
4000070e
80000474
800005e4
0000019d
0000067b
40000670
0000018d
00000621
00000422
8000048c
00000534
00000282
800002ab
800003f0
8000036d
0000010f
00000287
00000176
00000336
0000021d
800007e9
400005dc
0000014e
80000440
c00006af
00000630
000007ec
00000596
c000031c
0000031c
00000331
00000495
c00002b2
c0000453
c00004c3
80000277
800006a3
c0000755
00000535
80000422
c00005b3
000001c8
c0000395
00000482
8000042a
80000626
4000073a
80000704
c00006d2
80000385
0000058f
800004e9
80000202
c000039e
c00005b7
4000047d
400002a7
0000048d
0000048c
0000050f
000004de
00000329
8000045c
80000723
0000026a
000004f8
00000556
c0000467
c0000541
0000034e
4000056e
800005ba
000005e1
00000259
800002b6
0000078d
8000048b
c00002cd
00000355
000004f4
00000599
400004fa
00000339
00000464
80000627
400004aa
4000077f
00000424
00000344
8000031b
8000022c
00000624
0000088f
80000297
000003d9
000003f7
800004bd
80000508
0000042e
00000651
00000313
80000338
40000ad3
80000873
800003c7
40000381
00000546
800005cf
80000434
800002c2
8000047b
000003c4
4000043b
40000603
00000804
80000583
00000290
800003e8
80000281
0000062d
80000584
80000190
00000515
c000043e
800003a2
80000514
800002a0
8000077e
400004b3
8000045f
00000393
c0000623
4000081e
8000092b
80000626
0000038b
800007a1
800003f2
400004b5
000003ac
c0000471
8000027e
c000041e
00000637
4000035e
8000028f
00000607
4000094c
c00007c6
0000063e
c000054a
800001e2
4000057a
00000611
80000495
00000784
000003ff
000009a9
000005a4
800003ad
00000497
00000640
4000039d
c00001d6
80000439
80000545
00000584
800005ed
00000683
8000059b
c00006d7
c000029d
800005f0
40000705
80000433
800004a8
800003ae
0000037a
80000385
80000423
00000770
c00004a5
800006b8
00000560
80000438
800006b6
c0000529
00000367
00000549
0000035d
80000470
80000550
4000067b
c0000425
8000032a
c0000562
000004ac
000004ac
800005cf
80000526
c0000776
800006a0
40000372
800004e1
800003e1
800001d0
80000164
8000071f
c0000589
800005e9
80000238
800004cc
000002c3
0000045b
800003d1
40000396
800003b3
c0000548
c000086b
00000687
00000442
000002ee
800005d5
800005fe
80000299
800005d9
000004a8
c0000682
0000060c
c00003cf
4000059a
c000074c
c00005f5
800003ed
00000382
000004ab
000003cc
00000593
8000044a
c000040d
800004c4
800001f7
c00005f1
8000025f
80000655
400004e8
8000015e
800003df
800004ea
c0000456
800004d8
800005bc
c00002cf
800003e5
0000036d
000005b1
8000022a
800004db
80000348
8000037d
c0000370
c0000698
0000045e
800001ea
800002dc
800006d0
800001fd
c0000380
80000486
80000315
00000499
00000575
80000453
80000536
00000406
80000751
800003f7
800005ad
8000077b
000006bb
000005a3
80000305
000007c3
00000412
c00007f6
c00004fa
00000649
80000307
80000283
0000045e
c0000201
000000ee
4000032f
800003ed
c00005c6
000001f0
c000057f
800001f8
000004b1
000002cc
00000254
0000030b
000003c6
80000313
0000084d
40000227
800003ae
0000039b
80000261
800004de
800003ba
800006f8
000002f3
00000553
0000030e
4000048c
0000029f
0000032f
c00002b5
800004aa
800002c3
800004c4
80000541
00000537
c0000432
000002f9
0000010e
00000086
800002be
c0000349
8000055e
800001a9
80000332
800003f3
80000585
80000305
80000446
c00007a4
00000548
000003cb
80000885
800002ab
8000045f
000003fa
8000047c
c000067c
000003e1
000003b3
800007d5
000002f0
c00006e8
000005d3
c00001b3
800001e3
00000370
800003c8
800002ff
8000057b
8000056f
00000479
000005f6
0000047c
000002f9
00000a0f
00000487
00000272
800003e6
000002b7
c000043f
000002e3
000001c8
000003f6
80000492
00000813
c00003f7
00000511
4000043d
c00003c0
c00005f0
00000343
800003b1
00000364
c0000631
800003f9
8000027e
40000432
800002f2
80000350
80000742
80000501
000002d3
00000425
c00001d8
c0000551
40000446
c00002ce
4000030e
000002be
40000955
00000783
000005fd
8000026f
00000320
800003aa
000007a2
0000052f
00000220
80000209
0000050b
80000416
800005a2
800003ca
40000279
000002ae
c000031e
000002dd
80000235
000002ba
c000054d
800001e9
0000050e
c00005e2
c000048e
00000430
800004de
0000042f
400002a3
800006c8
80000211
80000278
400005a5
00000344
000003a3
800006a3
800003e4
00000331
800005a2
0000036b
0000060a
800003ee
8000043c
000003af
000004c8
8000058f
0000041f
00000579
0000062c
00000375
c00004be
00000665
80000257
000004bd
800003de
80000247
400002c3
00000583
8000070e
8000059c
800005de
c0000247
8000021b
800002fe
00000479
40000431
000001fd
800002b3
800004da
c000054d
000004f2
000000b2
40000220
80000489
c000047c
80000477
c0000204
00000214
00000246
00000365
00000453
000003da
00000603
000001cf
00000655
c0000477
00000249
00000290
c0000222
80000387
000003b5
400004be
0000030f
00000310
0000033a
000003cb
80000302
00000506
8000050b
8000033d
000001b3
4000060f
00000345
0000022a
40000341
0000048a
400003e9
8000041c
000002f2
800003b0
00000344
8000038d
c00003a5
c000011a
000002d7
c00003aa
