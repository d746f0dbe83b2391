c0000771
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000421
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
4000054f
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000238
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
4000053d
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
0000067f
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000003b2
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000002d6
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800002ac
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000464
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000451
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400006f0
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000453
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400004b9
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
8000027a
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000371
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000641
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
4000031e
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800007b9
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c000040b
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000539
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00006e1
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00003bc
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
4000044c
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000352
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000346
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000003ee
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000475
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000320
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000003ee
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
0000042b
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
8000038e
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000220
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
0000022a
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000005a2
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400003af
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00006ce
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000432
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00004be
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000297
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000004c0
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000004ec
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000273
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
4000025d
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400003e3
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000000c3
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c000058b
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000002b7
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400003b6
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000272
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000501
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
0000047f
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000006c6
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000588
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000323
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000420
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000269
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800001e8
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400001a2
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000440
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800002ec
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000120
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000675
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400003d0
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000002e5
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000258
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000321
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00003a4
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c000063e
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000004d6
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000222
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000003c8
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00005ad
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000561
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000294
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800004ed
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400003e6
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
0000042b
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000655
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000468
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000371
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000210
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00004d4
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400003c1
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000007f9
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000190
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000332
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000003f0
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000523
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000231
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
0000025f
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800005d6
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c000042f
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00002ad
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000005d1
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800003b4
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000518
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000586
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000315
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
0000049d
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c000039b
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000006c0
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000009b3
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00002a3
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c000051c
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000333
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000335
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000250
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000783
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000375
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000286
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000496
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000425
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000365
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000345
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800006ed
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000225
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
8000051a
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
4000086a
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
0000023c
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400003de
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000653
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000187
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000367
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000912
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000561
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
0000064e
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400002d0
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
