00000725
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000828
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000006fa
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800002d6
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000d07
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000871
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800004d1
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000a2d
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000905
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
8000073f
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00004eb
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400003b7
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00006d2
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
8000068d
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
8000048f
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
4000043b
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000832
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00008d2
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000562
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000417
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000504
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c000082e
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00007f5
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000569
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400007fc
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
4000089a
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c000010f
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c000074e
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000af6
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000712
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
8000056c
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000554
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000694
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000725
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
8000058e
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000701
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000515
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00006d6
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
8000057a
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
c0000525
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c000078d
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
8000054e
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
4000061f
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800006fe
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000005ad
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
00000359
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000849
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
000004b3
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400004ab
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000721
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00005c7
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
400004c1
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000663
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400006ab
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000963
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
80000463
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
8000030d
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00005ba
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
0000054b
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00005d5
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000510
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
4000066b
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00001ec
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400007a7
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400006f3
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
c00003eb
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
4000039f
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000780
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000463
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c000059f
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400005c3
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800004c7
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00004f8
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
800002a4
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c000062e
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
4000063e
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400000f2
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000673
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000002d4
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000500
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
c00004ec
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
8000057c
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400006ac
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000571
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000501
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000003c2
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400004fc
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c000066c
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800005df
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000442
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
c0000623
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800007f1
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
8000043d
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000452
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
800007ad
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000669
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000678
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00002ee
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000827
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000735
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000688
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00006fc
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
8000053a
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000646
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00002f5
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000456
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
80000225
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000972
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
400008f7
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
40000415
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
8000045f
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c0000878
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
000006a8
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
8000071a
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c000087d
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c00004ab
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
c000028f
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
4000050c
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
00000345
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
ffffffff
