ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000482
80000179
000001cf
00000360
80000773
00000867
80000592
40000668
8000033f
800004a6
8000054d
400003bb
00000439
000002d6
800005ba
000003c6
80000361
00000337
00000237
000005ce
00000295
40000327
000004d1
00000298
0000030c
80000312
000006ed
000003ff
800004c5
80000428
000006c4
000005bd
80000460
400003cd
0000038e
8000020a
80000349
80000515
80000522
80000557
c0000503
800003b8
0000063b
00000600
800005f7
00000462
00000204
800001b1
0000054d
800008d8
00000385
000003e7
800003f8
00000ba1
80000213
40000824
800003bf
800002b1
40000363
0000022c
00000549
00000898
00000433
00000509
80000450
00000287
80000428
00000745
80000a7f
c000061b
0000040d
40000584
c00005f1
8000088f
0000071f
80000786
4000054c
00000573
000005be
4000056b
000005fa
8000086f
00000457
0000097f
4000053f
80000332
8000060f
000002ba
40000608
800006f9
00000458
800001db
0000048f
00000736
000004af
000004cb
00000547
8000036f
800007ed
00000656
0000057c
0000017b
00000605
80000825
400004f6
8000056f
00000453
0000044d
800002f2
0000018a
000005ac
00000469
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000444
400006f6
00000098
80000553
80000392
00000573
400005fe
00000574
80000388
80000474
00000587
8000048a
8000086c
4000056c
000004e3
000002ee
000004b1
400003e6
00000304
400003c8
80000427
8000045e
0000052c
000002d3
800004f1
800002dd
8000037f
80000426
40000469
800005e2
000005cd
80000737
800005ae
0000055d
000002dc
000009b5
40000403
0000049b
000004a4
400002b4
000004ad
40000646
00000b88
80000478
000004ad
80000744
0000021e
00000273
000005b3
00000487
00000322
00000856
0000068c
00000582
0000014d
0000054b
000007df
80000560
00000697
000005a8
000004da
00000678
4000055d
000007e9
00000623
000004cd
0000057f
c00001d8
c000069a
0000042f
800007a2
80000507
0000035d
00000301
800004b0
8000047a
0000068b
40000735
800002e5
80000625
0000015b
00000632
00000674
8000069e
80000424
80000472
80000524
00000570
8000035a
80000513
c0000488
800003b8
000002f2
80000424
00000394
800003ef
00000532
000005a9
00000486
000007ec
00000691
00000760
4000071b
000003df
800007a0
00000561
000005cd
0000023b
00000271
80000230
0000045c
80000497
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000487
c000054c
400002f9
400006ba
400003a0
800003c6
c00007f4
800005ea
00000476
8000037a
40000691
0000050a
800003c4
c00003cc
00000323
0000040d
80000277
80000180
80000778
0000098c
000002d9
80000542
00000382
0000066c
c00006ad
800007ee
800005fc
40000575
0000036b
8000024a
40000a20
400003cd
00000464
000002b4
800004bb
000006fb
00000581
400004b9
800004e5
0000025a
4000045a
00000479
0000011e
800005e4
00000928
80000393
00000712
00000463
800006c3
000007a7
8000040b
40000401
000003f0
0000053d
40000269
00000697
0000030f
00000492
0000059b
80000539
8000036f
c0000482
400008d2
c000042f
00000333
8000030d
000005cd
800005fa
00000737
00000232
4000040a
c000046d
400004ae
00000625
400003f2
0000042c
800003a3
4000064a
000002ab
00000215
00000821
800006ae
00000144
000006b5
0000045b
40000590
800005a8
400003d6
c00002dd
800005b8
40000839
000003de
000002b8
c00005da
800006ab
8000044c
c0000521
000000f1
00000449
00000276
800002cd
40000787
40000480
0000078d
000001e7
00000299
00000579
000003c5
00000568
0000089a
8000030a
40000727
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000562
80000553
0000035a
800003f0
0000063d
000000f3
800005bf
00000711
800005db
c00003fb
400002c0
00000341
000006f6
40000475
800007fe
80000450
0000048b
40000435
4000053b
800002e0
40000225
0000059b
000004d9
000003eb
00000446
8000017a
0000086b
000006c7
00000491
400006db
80000631
8000033c
8000024f
000004e2
4000068b
800008cf
8000068d
000004f8
400004f7
80000495
80000b54
400005e6
400001d7
8000082c
40000493
000003ff
800003a9
000003d3
000004dc
40000391
c0000487
800005e7
8000031a
80000577
00000647
800003d2
00000419
00000359
40000295
4000055e
00000783
00000515
000005bc
8000092f
80000382
c00005f9
0000043e
00000782
800004f7
0000043a
0000028f
80000263
8000039f
800006b9
80000393
40000498
800003df
000003c4
80000554
c0000522
c0000651
8000073d
8000027b
800003d9
0000056d
000003ff
0000046a
0000048d
00000301
8000026c
0000047e
000003c2
00000384
00000292
0000055e
00000312
0000073e
00000602
400003e8
00000416
400003ae
80000579
0000061b
4000032e
0000024b
800004a6
40000681
8000042a
4000035c
000004c4
00000376
000001b4
