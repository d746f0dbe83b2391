c000038b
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
c0000145
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
8000062c
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
4000046e
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000433
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400003df
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000387
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
8000028f
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c000039d
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000352
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
0000030e
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000589
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000564
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000648
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00002b1
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000491
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000459
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000293
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800008df
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800005fc
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000529
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00000e2
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000474
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800002b4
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
800003cc
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c000030f
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400004a7
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
0000050a
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00005e3
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000195
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000363
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400003cd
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
800001da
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
40000610
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
4000060f
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000759
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400004ee
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000723
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
0000024c
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800005e4
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c000050b
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000277
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
0000042c
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00005aa
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000494
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000393
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800003d7
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000371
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
40000502
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000818
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c000054c
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800006da
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000685
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000286
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000004ae
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000460
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000422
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
c0000328
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000327
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000003bc
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800006e3
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
8000056d
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00007f8
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000503
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
4000029b
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000001da
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
0000029e
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000287
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
4000079d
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
800004de
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800005fd
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800004fb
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
800004f9
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00005e0
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000622
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400004d0
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00005fa
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
8000047d
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000307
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
80000175
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800000da
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00004bd
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
0000070e
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400004b3
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000639
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000523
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
80000647
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000674
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000003a2
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c000039c
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000267
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000006c5
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
4000015c
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000605
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00006ff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000530
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400005d7
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
8000031e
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
80000277
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000006fd
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000709
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
8000021f
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00008cf
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c000031a
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400001f8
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
c0000727
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000234
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000738
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800004cb
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00004b1
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400003cf
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00005ab
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000288
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400004bc
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00002c0
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c000036b
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
