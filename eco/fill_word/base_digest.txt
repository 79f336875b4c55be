# ----------------------------------------------------------------------
# base_digest.txt   placement and fill of the released base
# ----------------------------------------------------------------------
# Written by scripts/base_digest.py from final.odb.
# Each master's hash covers its instances' name, origin and orientation,
# sorted by name. base_digest.list.xz lists every instance.

instances  151863
total      b92c153fe0dec063e03ebb24510d74ac39a63d201c12206bbb5c723406f9a068

master     RM_IHPSG13_1P_512x32_c2_bm_bist        4  d789599cb357219f7dcc2cbb190397b6ebe8bc43ac97ed7d2901f7c0082e4757
master     RM_IHPSG13_2P_256x32_c2_bm_bist        1  22923697d7443524177789de12056a58ab83ab8167fb01b3c3b93a8a1ce25208
master     RM_IHPSG13_2P_512x32_c2_bm_bist        1  9b021b3ebb4ae168efdc7a5afffee576d66855aa378fd245617b7ed19d79e869
master     sg13g2_a21o_1                        554  50665fe2360418643f146f077f3ecc0fedd7e1eab259cf3aece5148c4d8c89b3
master     sg13g2_a21oi_1                      3174  f254ee8a7b82006e80c35ed25efc3daaf6a8eea8caabfa1e12bac59088caea09
master     sg13g2_a21oi_2                        25  eecff1426a08738c6ecff177aa3923caa057dbd672345a9ace31a7d6364aea43
master     sg13g2_a221oi_1                      112  18a9c23e441f1c90a3a94d655f0df23249e7e7b23e70afb27e84eb8e41861f70
master     sg13g2_a22oi_1                       653  67f6d3a737b619552d537129486d3a9c829da1ad060c9f65b9be4e8b6eec8017
master     sg13g2_and2_1                        397  ad6a724aa660fb5097bbad3bb4123fb0faaa8496cbd04d3b5a35e56797a532a1
master     sg13g2_and3_1                         17  70767f47cd0a903d5cd00c783f11e4a36b322d5d15242873613e8795632ec14a
master     sg13g2_and3_2                          7  bb63b08c530786267b11e6a1f6874c033666edd6a5500407ea650880d4cf1366
master     sg13g2_and4_1                          2  20681a2f7773285dc7f22e3c000e9d0ef36fa0bb867b064473e833abf16fcdb0
master     sg13g2_antennanp                     103  0755822cf8414c2a9488dd8ece44885117380f83ca3360f13622f20b10999b20
master     sg13g2_buf_1                        5032  f80851f825fc5cd834d435a5d42b2812429cb6478c35d232f99825ddcd6d4069
master     sg13g2_buf_16                       2767  83fe98caa3adac3cbf61971747b7e1a83e51275c540de43116acc5e58e720782
master     sg13g2_buf_2                         285  216a6618d4092dd310cad63c3b6ccf2d15a442c4620add26382accdec3256993
master     sg13g2_buf_4                          68  2ac96e65cdcca3aa4e783e3b5f6efe393edbc0e995a34999c04ee61ece52e01d
master     sg13g2_buf_8                         179  a5da105721ce06c5f59b5678106cd54edc6df39b431cb025ada22ab30665b713
master     sg13g2_dlygate4sd1_1                   4  af3e7efabaadb438a702917963334385be4b1894f2df9b8a24e16387353228d4
master     sg13g2_dlygate4sd3_1                1183  c973b92d571d8a077c4bde5abb606022e01ed465d1d85e71ef8677b0a727b426
master     sg13g2_fill_1                      14849  0011e8c92f12c9c4acf1d434347710024594608c46463f7ded86957164c58534
master     sg13g2_fill_2                      14193  650ac4f9806fa1a2144573b682a9d906ecf072b629ccf995755f102ea1ae14de
master     sg13g2_fill_4                      10927  6d7ed501f486cdbf7bb571637b35430a625b39c29083ceeb612bdd699b874cf0
master     sg13g2_fill_8                      58086  2fc9891c3e9741b70fd0fc855af2871ea6381d2b72b3ab220773b1f253372e6e
master     sg13g2_inv_1                        3873  cedb746c57828fe275bf5c098220248c39e2175cbc576589e47a366ffe5c976f
master     sg13g2_inv_2                          52  47492ed47f5cc1c76d7b5320b2ba20f895a71b906cda9980becb63ee79efe17a
master     sg13g2_inv_4                           3  4355f0bd7cf0d09d075980b25452bb1ef03d4ca1f2051cc8acecb873d7127eec
master     sg13g2_mux2_1                        439  196c7be2b239de32667df07c519cc9b5d48a7295ced60448d2be3def8c064189
master     sg13g2_nand2_1                      4531  c850444677202b742674dffadd6383d0523bc492f3f4a0b59f09e7720b4b8a76
master     sg13g2_nand2_2                       142  eb325aeb005d977a2c5d3fe01d30331fd6f8188fb8dc1b2c28345817b1ab0cdf
master     sg13g2_nand2b_1                     1250  817a5a01acc1e49a22ff2d35bead6dd2d0c0c84227fcb9b4b6a79c228d5b0297
master     sg13g2_nand2b_2                        1  b34afbfd5c6d404a714fe79000126d7af6cf0d27736b55cd6e6018c3227f9eb9
master     sg13g2_nand3_1                      1011  2040c53393c74db6a9f75451ad7016449a0f9fb33d6b661b9f1d6f3dc7f9c99f
master     sg13g2_nand3b_1                       59  b58d63770f1ab8797107b29f4eac57f0a82a7ad463fc252da7c97d345d2ecf48
master     sg13g2_nand4_1                        89  ff9239155ccd94158a3d5a02896404781139791098b47578cc0205ddd75c2424
master     sg13g2_nor2_1                       2724  fd12a432539597b1279dd855735afc9d6f211afa7ce79ddfa819c3fb01cd4d80
master     sg13g2_nor2_2                         30  a26c56af0e5a787da9d03ba1bf64e8e846a3526fa90a5d55e4f32e9093bb422f
master     sg13g2_nor2b_1                       667  b1a2c450916599c43304a2ff24e925c85e6829b89c34f795746b24769718f6ee
master     sg13g2_nor2b_2                         4  f9d20120ab7cc4634d8e0aaa94e6c1966d1c36b374e7e2ea07b047ec12d04a30
master     sg13g2_nor3_1                        380  21de7dea36f8f2bdaee5464e485165320e78e42d16346b470ad2935a76b239bc
master     sg13g2_nor3_2                          3  d832edfe22fd028aaee8093aaaaeeb9adc35dcb19dd1ab694c3604049795aad3
master     sg13g2_nor4_1                         54  2344ce624dd4c9e66ab1eccea52d11338f991c80898fa2c221e6dd6d3959f3ee
master     sg13g2_nor4_2                          1  1bc22bd804a716b489372d1203fb99ded7b3cefe1d4cca194daac0b8ca692bcf
master     sg13g2_o21ai_1                      2881  b5e9a5128274346d6c774f7f392a16b34f0259edd34940f0a95ac0e1d73e8c33
master     sg13g2_or2_1                          84  41b33ae47d9e3a5a2a5e913cfbec4e9e31f373aaa0cb103afe8aa2a180803cf5
master     sg13g2_or3_1                           5  8b893942ad495b7b811c53dd69b06c88692438ad2d6fce34b18f5e87f5457b6c
master     sg13g2_or4_1                           1  5b21bc678733910630e6cbe17628e9b79c3dde22eabf13a700e106faf6144a2c
master     sg13g2_sdfrbpq_1                   10120  b7f2726786891ff6f2911d710e5e039297d2d93f0575dc71d0f9e34b62efa337
master     sg13g2_sdfrbpq_2                      25  b88a76d40387764db2407194a3626cb78471c55f9803f96a0be43a336fbff4a8
master     sg13g2_slgcp_1                       370  c12eaf171bb45a8f318d9ea59238eea5ec3f307e0fb5a66a73abc8a61152c0ed
master     sg13g2_tiehi                        5754  4ca25b8e77def5d85f857c1380ccd3ee8a8b7d1cc119690bf30312904330352b
master     sg13g2_tielo                        1118  992d7a4aa8e045f8d42cd1fa4f94aa50ff5bb656e1b1a6c5b65f208fb3298242
master     sg13g2_xnor2_1                      1942  d124083758b69fd30aa9e3a0b2cb88710503c1fa27410a5ac12203b9a300035b
master     sg13g2_xor2_1                       1627  d9460e81bdb4affadd91e12292f30e631282b50ba40944f8d99274141aab248c
