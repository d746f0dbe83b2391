800003c9
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800001b5
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000291
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800002b0
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000003a8
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
4000032f
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000534
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
8000067a
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400002ed
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000473
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800001bc
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000434
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000552
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c000028d
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000006b2
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800004d0
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000358
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000408
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000209
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
8000052d
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00004d6
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800002da
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800005f7
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800003bd
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00001e0
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000270
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400002e9
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
4000044d
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00006c7
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000002c2
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000476
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000613
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c000050e
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
0000065a
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000456
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000534
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800003c4
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000447
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00002bf
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400001f9
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00005e2
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
8000075a
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000836
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00005b2
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000004e6
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000334
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400003ad
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000585
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000592
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
4000051d
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000379
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400004de
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000471
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800004b9
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00002c9
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800004f7
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000386
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c000053b
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000490
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00005d7
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000584
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00002e1
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
0000043e
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000642
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800002e2
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c000049d
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00002bb
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
8000049b
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000281
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800001af
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000214
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400006ce
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400006e4
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c000065e
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000433
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800006d6
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000687
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000003e5
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800003ab
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
4000073c
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000281
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00003a1
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00004aa
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000337
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
0000069e
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000313
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c000020d
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000480
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000567
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000311
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
8000056a
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000404
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00005ef
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000420
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000406
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000660
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
8000053f
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400004e2
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800002d1
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
8000014c
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000328
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000280
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
4000041e
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400007d8
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
8000059b
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
4000055d
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800004e0
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800004d9
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
4000048c
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800006ef
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00004a4
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800004b8
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c000068f
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400002e2
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000457
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800002a6
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000158
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000467
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000266
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800005a3
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000894
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
8000057e
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000684
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000331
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
400004af
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c000076d
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
8000077c
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
