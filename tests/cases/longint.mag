800002db
800003a4
800004af
0000024f
800003dd
400004ee
800005ca
80000519
8000066e
40000366
40000728
40000688
c0000471
00000422
80000739
c00005ea
0000081a
00000666
400005f8
80000740
00000310
40000573
80000774
400006e4
0000057d
00000383
c00003ca
400003de
8000041e
400003ff
c000037f
400004c2
8000089a
8000120f
c00004c5
400005fe
40000618
000006df
80000a02
c0000434
4000065c
c00003e6
c0000369
4000034a
0000068f
80000634
000008f8
000003ed
00000382
40000632
40000299
800006d5
800006e3
4000032a
0000053f
00000529
00000a24
000004cc
4000056f
800003bd
00000398
400002ed
8000055a
80000658
40000893
80000458
00000616
400003df
c000046a
40000335
c000064d
00000542
400002f2
800005f4
c0000406
80000465
4000050e
400002a6
c0000611
80000461
80000734
80000411
c0000469
80000634
c0000430
400006f7
0000020c
8000041b
000004d1
800004d0
c00003ec
000004cf
c00001bb
0000042e
80000250
800004dd
80000412
00000372
400002d9
800005d7
400007c1
0000067a
80000387
000003e3
c000054a
4000080f
40000548
40000313
00000875
00000935
0000037f
8000041f
800002cb
000007b3
4000030b
8000052e
c0000380
000005a8
80000493
000004bd
80000451
c00002b5
00000880
800004e5
40000702
80000382
80000263
00000550
000003a3
80000749
80000570
4000028d
c00003ae
c0000475
40000555
c000046a
400005c1
4000051f
80000696
800004ea
c0000481
40000500
800004be
c00005fb
c0000964
40000761
400006b3
c0000aad
00000264
80000598
800005f9
8000043a
400004c4
c000041f
c0000426
00000362
80000540
4000050b
40000384
4000033a
c0000999
c0001006
000005d6
40000621
0000031b
c0000590
c00009b8
00000579
400007aa
8000049c
80000438
0000042d
00000620
c000046c
400005fb
000004e0
000003be
80000447
800002f9
4000059a
800006c9
4000046b
c00005a8
00000342
000005eb
400003f9
400005fe
80000300
400003c3
80000539
80000527
c0000540
000008eb
c0000537
c0000774
c00003c4
4000049b
40000576
c000055e
800006a7
000004a2
40000434
c00004a8
40000340
0000030e
80000297
80000627
800005a3
00000638
00000380
c0000603
40000695
800004bc
40000535
c00001da
40000615
400004e9
8000029f
40000270
8000048d
40000369
c00005a7
4000033f
c000080e
80000390
c0000226
40000545
4000045c
400008a6
400006b6
40000454
40000381
800004f4
400005bc
400005c8
8000033e
00000718
c00006e4
00000453
c0000534
800001e7
000006f1
00000446
c000044e
40000448
00000720
c00004e0
0000051c
400005ae
c000039a
00000806
c0000434
00000744
00000494
400003f5
4000075f
800004e9
c0000337
c00003d4
400002e6
800006ed
8000069d
000006d3
00000759
00000441
80000320
c00005d4
4000053b
c0000450
80000673
800006d0
80000517
800001f2
40000525
0000063b
8000055f
4000031a
800005be
400004e8
400005bf
4000042e
000005b8
400004a5
800003d5
40000207
c0000711
c0000735
80000848
800006a8
40000582
8000064a
c000049d
40000487
8000051f
000003b4
400002a2
800004dd
8000041e
8000025d
800005d8
00000492
4000065e
4000043b
0000047c
400005ee
c0000525
40000467
c00003d8
4000025a
800004d3
800004fa
00000442
00000605
c00004cf
00000493
c0000211
80000330
c000043b
c00004ac
00000480
800004c5
40000607
000003f0
400004af
c0000354
c000032f
c00003b0
800004b5
80000710
c000040f
80000318
4000044e
40000656
00000dd3
000007ae
000004df
40000559
400004bc
40000627
00000508
c0000381
80000604
800004e3
800004eb
40000547
0000067a
800002aa
c0000416
00000370
80000415
40000431
4000027f
400003a5
00000531
80000601
000004f8
000004a9
c000040d
00000430
c000052a
c000038f
800003c9
4000067f
40000538
c000039c
400002c6
c00002b5
0000053a
c0000371
0000080a
800007b1
80000765
00000354
c000036b
40000703
80000469
40000642
8000043d
4000067c
40000477
80000615
000004b1
c000057a
800004f2
8000060b
80000436
800007f7
80000359
80000698
40000574
c00007e7
400005b4
40000442
40000464
00000444
c000029a
c000033e
80000464
80000400
8000043c
400004ae
000005f2
00000574
400003e5
40000312
800006bf
c00004b6
40000450
400004b1
c00003dc
80000530
8000068c
40000453
c000051b
c0000529
c0000637
4000068b
80000595
800003f0
400003be
400003d2
80000270
40000422
000002c5
80000653
8000048e
c000023f
c000055d
c0000431
400002bf
400004b0
80000535
400005ac
000005a5
00000406
c0000415
0000010e
c00003db
4000050a
000002f0
c00005b2
80000551
c0000443
c0000369
8000068d
800003c7
c0000658
8000033c
4000049c
40000732
400004a1
00000402
800002ca
0000040f
c000067d
c00005be
400005ed
800003fa
80000341
c00004f8
0000058b
00000e8b
000006b7
00000413
c00007c2
c0000412
400003cb
c000033e
8000049f
000004d4
800002fb
40000423
c0000586
000004fc
800004a5
800004ff
c00003a0
40000317
00000488
800003af
c0000418
0000040b
000005fe
00000414
00000564
000004ef
c0000685
c0000582
c000052c
c000055b
4000078c
c00006a6
c000056b
40000432
c00005d1
00000489
c000039c
00000754
0000069d
00000615
c00004bc
c000039b
40000618
c0000369
00000615
0000058f
80000867
80000429
400004dc
40000423
0000035b
c00004c5
400003f1
c0000524
c000051f
00000743
40000306
400003fc
c0000474
c0000472
00000267
00000512
c000058a
0000030a
00000369
c00004fe
c000064a
c0000466
000002fc
800004d0
80000477
00000338
0000066f
c00006e7
c0001112
80000674
800005fd
c0000692
8000023d
0000055b
c0000565
40000507
4000061e
00000409
c0000190
c0000461
40000437
80000302
c00003f4
c000051d
8000068f
80000663
40000500
80000654
80000372
800003a0
c00005eb
c000045c
400004f8
00000325
800003a5
c0000529
c00003cd
400004c1
4000052f
0000068b
00000461
40000661
0000045a
c000064e
000005cc
8000039f
80000607
c00003e8
00000334
c00005a7
4000024f
4000034d
80000332
c000020b
400003ab
c00004bc
c00005c7
c000034a
800005f4
8000078e
00000530
c000051b
c00004aa
40000548
80000441
c00002b3
00000313
4000040d
8000063f
400005b7
c00003a3
800005b0
c0000567
c0000368
c0000702
c00005d1
c00005f1
c00003fc
400002a3
c000047c
c0000503
80000412
80000643
c0000573
c0000496
c0000454
00000598
000002f0
400003bd
400005a4
00000389
c00004c6
800004e4
8000055a
c00004f4
00000581
00000355
c00002b8
400004ca
c0000662
c0000687
00000215
000003e1
c00006bd
c00004e0
000004b3
c0000705
00000310
8000066d
400003cb
400002c3
400002a1
8000041a
80000461
8000027f
c000047d
c000053d
0000076b
000003da
000003e1
80000698
c0000368
000002eb
0000053b
c00004e9
400006f3
000003a1
800005ff
800005bf
000003ae
80000277
40000480
40000541
c0000525
c00005df
c0000986
c0001434
8000056d
0000056c
000003ab
c00001a7
00000617
400006d5
400004db
8000058a
00000248
c000034c
0000039c
4000047e
c0000405
8000049b
00000604
c000059f
80000362
c0000562
400005f5
40000419
00000454
c0000457
80000533
4000056c
00000628
4000041c
8000054a
c000063b
000003d2
8000025d
00000599
40000380
0000073e
c00006e2
000004ce
00000655
800002ab
80000641
80000556
c00005e5
c0000496
80000407
40000430
00000294
0000031f
0000038b
000003e2
00000406
80000308
80000506
00000701
000005ae
c000041a
00000295
40000363
000004ca
c000063a
00000402
80000453
800004fc
0000051f
0000043e
c0000613
c000060f
40000497
000004e8
c0000355
c000057b
800003ba
400003a9
c00005ec
80000501
8000070b
80000607
c0000319
c000041b
00000478
c0000407
40000257
8000040f
40000695
c00004ad
c00004e4
800003bb
c0000275
c0000475
c00006d3
00000372
000002d6
4000041a
00000395
00000633
0000059d
c000045e
c0000809
00000679
00000449
c00005d8
400003e7
c00004ab
8000038d
400002da
40000422
40000534
40000420
c000059b
8000054b
400004dc
40000465
00000449
000006e5
8000052d
0000029f
8000066e
c00003fc
00000534
c00003d8
8000055e
40000433
00000378
8000047b
c00001bf
00000383
0000053a
00000540
80000375
800002cb
c0000269
00000240
c000038b
00000480
4000025f
4000067b
80000664
c0000658
8000056b
800007f0
00000627
400003b2
00000435
000003ff
c000080d
c00004e3
c0000470
800003f4
80000469
800009f3
000007b8
00000644
000003d7
80000509
00000517
0000081b
c0000381
40000255
800004b8
c00002e6
c0000279
c0000597
80000327
40000536
0000042e
8000069a
800003f6
c000044f
400001e3
000003dd
c000044f
8000050a
c00006b4
4000076e
c00006fb
80000598
0000035b
00000491
800005e1
c00005a5
400005e8
4000049b
40000291
80000560
8000040b
00000340
4000070e
800006ae
40000301
400002c0
800004b5
000002a9
800003df
c0000730
800006db
c0000345
800004d1
000005c4
0000059e
400007e1
0000061b
800007fa
80000f92
0000073d
000003b6
00000579
0000075c
0000065b
800003fe
c00005bd
800004d7
400002c8
4000037b
80000446
4000050e
4000071f
c000048e
00000429
00000414
80000439
8000034e
000003a3
800006bd
c0000538
80000664
400004b1
c0000351
0000044a
000004bc
400003b2
800003a9
000004c6
c0000358
00000484
c00004d3
40000660
c000041c
800004dd
00000470
8000043c
00000672
40000301
4000079a
800001c9
4000083e
c0000340
c0000499
c0000559
40000332
c00003d1
00000300
40000554
000002a0
8000038d
c00004ef
00000420
800004f2
80000430
c00003d2
40000218
c000049d
c00006b7
400004e0
40000727
c000053b
40000687
80000382
40000552
400008a2
00000370
000006c3
c0000451
c0000628
0000041d
c0000499
8000022f
c000048a
8000084c
000004e5
c0000496
0000022b
40000657
c00004c2
c0000473
c0000786
800002e3
4000044d
800003e2
c0000343
c00004af
00000231
80000538
80000497
00000655
800002c9
c0000389
0000036c
40000534
80000671
8000040d
40000553
8000081d
c000072d
8000052b
c00002a7
0000062d
800006eb
c0000540
000003c7
000006a9
40000425
c00002de
c00002f1
400005ae
800004b3
c0000661
40000727
400005b7
80000479
c00003fc
80000592
c0000798
c00006f5
c000040c
c00005b4
c00008bf
80000529
400006a6
4000055c
c0000698
40001313
00000643
c0000212
4000051c
c0000539
40000713
4000046c
c000040b
40000533
40000337
4000043f
4000054d
80000675
4000073b
00000655
00000562
4000051c
c00004ad
800003e2
c0000375
800004a0
800003cf
40000827
400005e7
400004f3
c00004a2
00000318
400004ee
40000630
400004bc
c000039b
c000054b
40000589
400005ba
