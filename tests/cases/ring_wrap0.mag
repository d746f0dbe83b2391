000003ed
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c000059b
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000005ed
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000560
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
0000040f
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800002ef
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
c00003e4
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000443
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000365
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000389
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000284
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000454
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000003b7
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000405
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000318
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00003a6
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400004f2
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000316
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00006f9
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000429
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c000016d
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000493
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
400005b0
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
0000036e
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000253
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
4000044e
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000973
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000306
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000223
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00002e6
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000362
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000543
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000004ad
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000005df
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
c00006cd
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00002d8
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000391
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
4000027d
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000003fa
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00002ab
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00003f4
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400002e3
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000383
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000467
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
4000038a
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800003f2
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400005ac
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000834
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000366
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00003b3
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000877
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000709
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400001dc
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000003b1
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
0000069c
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00003e3
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000483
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
00000417
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
0000041f
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000380
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000004f5
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000004a7
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
0000078a
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800004bd
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400003a3
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000263
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
0000028d
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000668
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800002ef
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000202
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
0000016c
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000393
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000003f2
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000248
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
0000057b
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000436
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000383
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400004ae
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000006ed
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000666
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000477
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000001c7
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
0000032c
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00006ad
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000393
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000351
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000335
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400002d5
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000006a3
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
00000322
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400004f2
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000004ba
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000003e9
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000460
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000492
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
0000027d
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000469
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00004d3
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400005af
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
8000031f
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000003f8
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c000048a
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
8000031d
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000546
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000003fc
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
8000072a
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
400004e6
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000549
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000542
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000300
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
8000035c
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c000042a
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000293
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400004d6
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000310
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000001b6
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400004cc
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000426
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800003fe
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400002b9
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
4000035e
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000003c0
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
