c00005dd
800007d2
c00004df
000004d7
c0000c4c
40000333
80000440
c0000564
0000074e
80000387
800002f4
c0000491
800003eb
800006e3
0000054e
00000642
c000084a
c0000475
00000408
000008b9
c000061c
c0000712
0000048c
000006d9
c0000440
80000555
800005c5
c0000642
400006a5
8000027e
0000021f
c000032c
0000020d
4000074e
c0000597
c00004a7
4000062c
c00005d3
c00002da
c00005a3
80000582
80000649
00000490
80000449
c000072e
80000566
8000030d
c0000356
8000051f
00000c42
4000063d
c00007b6
400006f6
40000976
8000049d
00000592
80000731
00000550
40000334
00000694
4000075a
0000043c
c00008c3
40000840
40000684
00000822
c0000825
c0000851
8000036b
c00005ff
800002d3
000002f5
00000929
c0000449
c000094e
c000067d
c0000820
80000566
c0000783
00000376
80000554
800003b8
40000608
0000030f
80000280
c00004d4
400002e8
80000709
c00007a5
00000309
400005f9
800004ba
8000046b
c00006ba
800004c4
800004d9
800008b8
80000448
c000051f
4000074d
00000354
400004d0
c0000272
80000771
4000082e
8000056d
c00009c6
c00005dd
c000026e
c000058c
c000073e
00000530
400005e8
800003ba
00000695
40000652
00000312
4000051e
80000721
4000069a
000005a3
c00003ab
400006f7
40000357
000003ef
00000b09
800002c9
80000491
c00006f4
0000023c
000003d3
800005b7
40000564
0000060f
80000629
4000052f
0000062d
c0000757
c0000574
0000092a
8000071a
800003fe
0000026b
000006bc
800004d9
000009ec
800004e5
00000485
800001c9
000007a7
000005d7
c00005bb
0000046c
0000065b
c00002fa
000004f5
c00004dc
8000053c
000003bc
00000449
00000608
800004e6
40000301
c00002b0
00000538
000007ee
c000034c
0000030f
0000072a
000004f5
800004dc
00000480
00000881
800009a7
c00006df
800005ca
40000654
000007af
800002cd
00000743
c0000506
00000526
8000047c
c0000406
000006e4
8000044d
0000089b
00000a09
80000604
40000931
400005be
80000361
000006ff
4000085d
80000720
80000870
0000061b
000004ff
00000a82
00000370
c0000308
40000691
40000456
80000584
800004df
c0000489
c0000586
00000446
00000149
40000650
800001da
c00006db
000006b1
8000047f
80000542
000004ba
000006dc
800004df
8000052f
400005d0
c0000a63
80000329
00000536
000007c2
8000019c
8000029d
800005ab
c00005f4
c00008c7
00000792
c0000bfc
c00008a2
400003bf
400004f9
c000081f
80000386
800007e5
400005d7
80000590
000001cf
800002b6
c0000590
8000040d
000004b7
400004a8
80000352
800007e8
00000428
40000594
8000086e
00000258
0000020d
8000019d
000004de
000005e9
8000039b
4000071e
c0000bd6
00000705
8000061b
0000040f
0000033a
c000059b
c000038d
c000052a
800004f7
0000088b
80000521
c000061a
40000940
8000090b
40000674
00000768
c0000c6f
4000092d
00000a17
c0000909
c00004e0
00000377
80000475
80000649
000008c2
800005e6
8000058a
80000791
8000071d
0000024a
800002ea
800002fc
8000036f
8000076a
4000079e
c00008bc
800004ae
80000749
00000652
80000495
0000050d
400001a5
0000032f
80000688
8000061d
800005e3
0000062b
800008e1
800001d3
c0000486
c0000785
000003ce
80000118
400002a9
40000620
80000540
c00008b7
c00006f1
0000077d
c00007f0
c00005ae
c00006b2
c000071c
4000044f
8000052c
80000478
00000b59
80000a6f
c00005d7
c0000666
00000679
000003f2
800002e2
00000367
c0000324
40000521
c00008b7
00000436
c0000358
8000045b
0000048c
c000051f
8000052e
c0000776
000006f8
000008f8
40000a2d
0000037a
40000517
80000407
00000315
000003d3
c00003b1
80000511
80000653
40000632
800007bc
00000534
c000058e
000006cc
c000066f
00000771
00000617
80000593
800003df
400005f6
40000692
800008e2
400005f9
80000159
0000055b
000006af
40000571
00000700
40000c41
c000095e
00000584
0000045e
00000709
000003e6
40000690
80000599
0000084c
000002ad
80000702
80000435
800006ff
80000831
80000355
400006e8
40000802
40000644
80000312
80000625
4000060b
400004bf
80000351
00000552
c00004c8
000007ee
8000089f
8000081e
400008dd
80000762
400002d4
00000309
000002ce
0000073b
800008e2
000006c5
40000301
80000402
800003e3
c00002fe
40000201
000002eb
40000814
c00005d7
800005bd
4000058a
800001d6
8000082f
000006ee
8000024a
8000022d
000004ee
000004ba
000005b7
000004d9
c00005ac
4000062a
800009ff
800004b3
800002e9
c0000721
000006ba
00000133
400005b8
000005f9
8000085d
800006a1
c00004b3
000003f8
80000519
c000065f
40000362
8000084d
c00007af
0000072b
4000061f
0000062b
c000083b
c00005d8
400004e9
8000075c
8000047c
400005d9
c00005e3
00000651
000007e9
c0000523
c0000215
80000650
800005f2
800005cc
00000435
c0000750
00000851
000006b8
0000075f
40000917
40000640
800008ba
8000049e
c00003a4
c000066b
0000020a
c00009cb
00000352
80000230
00000771
00000257
400005f9
00000887
8000064a
00000754
800004e9
800003ae
8000046a
0000075f
c000070a
00000424
c0000422
400002ae
c00007ed
c0000543
80000394
00000718
40000941
000004a7
c00006a5
00000576
0000072e
00000619
c0000316
80000741
c000090a
80000276
800001e8
40000590
8000068b
800007c7
800004a6
00000a64
c0000795
800004c6
8000023b
000006c7
800003e1
80000505
400006f8
000005b5
800006bb
c0000288
c0000608
40000690
0000056a
4000068c
40000516
c00006a1
00000843
c0000675
000003d5
4000037b
c000077e
000003ea
00000171
00000559
c00006dc
000005be
000004d1
0000010d
80000533
400004d6
40000541
4000094b
000004d6
c00005af
0000073b
00000512
c000066b
00000471
800005a9
0000027e
400003ac
800009fd
c00004bd
000001ae
c00007ee
400004e0
80000716
00000659
c0000aaa
40000c60
c0000643
0000060d
800008a0
c0000435
c0000442
000006a2
00000657
8000073e
80000594
000005ec
40000905
c00005f9
000004e9
000005cc
400001ef
80000475
800005c9
00000512
00000494
400006e3
c00006dc
40000282
c000089b
800005fe
80000381
00000780
80000944
8000074a
800006cf
800003cd
800005e9
c0000420
000008aa
800007be
8000086a
00000659
80000a62
00000759
800003ec
800003bb
800007b1
00000831
80000616
0000031c
400005b7
8000058e
c00007b4
800004fd
4000062b
400002d2
40000605
800004cc
c0000973
80000358
c0000465
0000066f
000003f2
c000053f
400006d7
00000592
000005f1
00000595
c0000394
0000042d
00000206
80000400
0000058f
8000069b
00000386
800005a3
800002e7
80000713
80000630
80000cc6
c00003f7
8000075d
000002c9
00000372
400001d7
80000640
80000549
c0000697
80000402
0000029f
c00008d4
0000085a
c000084a
c000060c
00000813
80000672
400003f6
00000a12
000003a8
c00003a5
00000617
80000799
0000027d
0000062b
c00004e1
c000042b
4000058a
800001db
c00007aa
000002e9
80000396
00000971
800005f9
c0000510
0000062c
800006a5
800004f0
8000066f
00000516
8000028f
c00003bf
0000080d
80000611
80000360
80000847
80000387
000006ac
00000569
0000082c
00000900
4000049d
800006e7
00000549
000002e7
8000029a
00000390
8000033c
000004d0
8000053a
000003c0
80000564
4000069f
0000038f
8000076f
80000274
00000267
0000055f
8000051e
000003dd
4000081a
c00008f4
00000506
0000068e
40000684
000005f1
800006d6
000007e7
0000073a
c0000458
0000056f
000005f1
40000412
00000cf5
80000741
c00007d6
c0000723
c00008b3
800005f4
40000356
0000011f
80000615
80000b84
00000461
c0000784
8000070f
80000817
c0000356
800004b3
000003a5
0000033f
8000062f
800005dc
c0000568
0000027b
000003cf
0000051e
0000025d
000003b7
c0000615
800005a7
c00003f3
80000263
000003e3
c000075d
8000053f
00000678
8000023f
00000686
c00004b8
800007e0
800003ef
c000077a
0000071a
00000d7e
c00004eb
800005e4
c000046b
800004dc
000001b5
40000471
40000531
000007d2
40000683
000007a6
0000052f
80000300
00000952
000007c9
0000069f
80000416
c00004b5
00000847
c000031e
4000056c
00000382
00000757
80000616
000003e9
c000092f
400007ec
c00004e8
000004eb
80000647
00000a45
80000470
80000355
40000712
40000450
c000046f
000007c5
800003d6
000005d3
80000657
4000070a
000007b1
800003e6
80000869
80000984
800005bb
00000314
4000048c
000004a5
000004b1
40000654
0000020c
00000353
80000648
c000078f
8000057b
8000056f
000004dc
000003a0
c00008cb
c0000c53
40000d41
c0000544
c0000631
000004a2
000004e6
c00004e2
c00002af
00000394
4000089a
00000519
400003d5
80000699
0000074f
c0000298
80000603
4000045e
0000033f
8000069d
00000431
c0000944
00000337
000005ca
0000078c
800005ed
8000056b
800003f3
0000026b
c000070c
80000872
c00004ee
800004ed
00000770
800005e7
400002e1
00000b32
40000282
00000655
800006a6
c0000926
00000867
00000425
8000045e
000004e1
00000336
000004e4
800004a1
c00006c1
8000071e
00000527
800004c7
0000060b
00000528
800002fc
c0000645
400005f1
c00004ca
00000517
c0000664
80000585
00000681
000004e5
00000453
c0000aa7
40000770
000001cc
000004d7
8000044b
c000050a
000001b5
c00006b4
c0000217
80000686
40000515
800005c8
80000644
40000441
00000382
8000036f
40000424
00000456
400004ab
800005fd
c0000288
0000059c
80000582
800002a2
8000056d
c0000539
c0000971
4000082c
80000439
80000636
000004ae
40000938
40000828
00000460
000003b4
0000073a
0000055d
00000433
c000069f
8000045e
40000798
c00003e9
8000067f
400002b0
00000609
000004f1
800004b1
4000031a
00000499
000007e6
000001fc
0000045b
400003e3
80000219
c00004fc
000007de
800007f1
c000042e
0000043e
800002ec
0000054b
80000c83
00000b5c
c0000853
40000990
800005a9
0000067f
000004ac
00000334
0000056e
c0000430
800004e7
800003a2
8000047e
000004a5
400003d9
0000051a
8000032e
800004b8
40000b55
c0000412
00000624
8000037a
000005ba
0000045c
00000513
800007dd
c0000412
000006d1
8000084b
800008b9
0000041c
00000652
400008ed
0000071e
0000047e
00000428
000007d2
c0000608
80000524
000007eb
80000221
00000556
8000058e
40000726
00000579
8000032f
000006ed
c0000823
40000606
0000051b
8000080e
000005eb
c00003e5
800006d3
40000337
c00005b9
00000261
80000419
800006ca
c0000577
80000910
c000068b
800006eb
000007f5
000005be
c00007b5
400003d0
00000414
8000050c
80000338
00000307
800001c4
000005a7
800004af
c000069a
800004c5
40000692
00000443
c0000410
4000076f
00000628
c0000585
