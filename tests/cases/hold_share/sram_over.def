VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;

COMPONENTS 259 ;
    - u_sram RM_IHPSG13_1P_512x32_c2_bm_bist + PLACED ( 0 0 ) N ;
    - u_reg_0 sg13g2_dfrbpq_1 + PLACED ( 1920 0 ) N ;
    - u_reg_1 sg13g2_dfrbpq_1 + PLACED ( 3840 0 ) N ;
    - u_logic_0 sg13g2_nand2_1 + PLACED ( 5760 0 ) N ;
    - u_logic_1 sg13g2_nand2_1 + PLACED ( 7680 0 ) N ;
    - u_logic_2 sg13g2_nand2_1 + PLACED ( 9600 0 ) N ;
    - u_logic_3 sg13g2_nand2_1 + PLACED ( 11520 0 ) N ;
    - u_logic_4 sg13g2_nand2_1 + PLACED ( 13440 0 ) N ;
    - u_logic_5 sg13g2_nand2_1 + PLACED ( 15360 0 ) N ;
    - u_logic_6 sg13g2_nand2_1 + PLACED ( 17280 0 ) N ;
    - u_logic_7 sg13g2_nand2_1 + PLACED ( 19200 0 ) N ;
    - u_logic_8 sg13g2_nand2_1 + PLACED ( 21120 0 ) N ;
    - u_logic_9 sg13g2_nand2_1 + PLACED ( 23040 0 ) N ;
    - u_logic_10 sg13g2_nand2_1 + PLACED ( 24960 0 ) N ;
    - u_logic_11 sg13g2_nand2_1 + PLACED ( 26880 0 ) N ;
    - u_logic_12 sg13g2_nand2_1 + PLACED ( 28800 0 ) N ;
    - u_logic_13 sg13g2_nand2_1 + PLACED ( 30720 0 ) N ;
    - u_logic_14 sg13g2_nand2_1 + PLACED ( 32640 0 ) N ;
    - u_logic_15 sg13g2_nand2_1 + PLACED ( 34560 0 ) N ;
    - u_logic_16 sg13g2_nand2_1 + PLACED ( 36480 0 ) N ;
    - u_logic_17 sg13g2_nand2_1 + PLACED ( 38400 0 ) N ;
    - u_logic_18 sg13g2_nand2_1 + PLACED ( 40320 0 ) N ;
    - u_logic_19 sg13g2_nand2_1 + PLACED ( 42240 0 ) N ;
    - u_logic_20 sg13g2_nand2_1 + PLACED ( 44160 0 ) N ;
    - u_logic_21 sg13g2_nand2_1 + PLACED ( 46080 0 ) N ;
    - u_logic_22 sg13g2_nand2_1 + PLACED ( 48000 0 ) N ;
    - u_logic_23 sg13g2_nand2_1 + PLACED ( 49920 0 ) N ;
    - u_logic_24 sg13g2_nand2_1 + PLACED ( 51840 0 ) N ;
    - u_logic_25 sg13g2_nand2_1 + PLACED ( 53760 0 ) N ;
    - u_logic_26 sg13g2_nand2_1 + PLACED ( 55680 0 ) N ;
    - u_logic_27 sg13g2_nand2_1 + PLACED ( 57600 0 ) N ;
    - u_logic_28 sg13g2_nand2_1 + PLACED ( 59520 0 ) N ;
    - u_logic_29 sg13g2_nand2_1 + PLACED ( 61440 0 ) N ;
    - u_logic_30 sg13g2_nand2_1 + PLACED ( 63360 0 ) N ;
    - u_logic_31 sg13g2_nand2_1 + PLACED ( 65280 0 ) N ;
    - u_logic_32 sg13g2_nand2_1 + PLACED ( 67200 0 ) N ;
    - u_logic_33 sg13g2_nand2_1 + PLACED ( 69120 0 ) N ;
    - u_logic_34 sg13g2_nand2_1 + PLACED ( 71040 0 ) N ;
    - u_logic_35 sg13g2_nand2_1 + PLACED ( 72960 0 ) N ;
    - u_logic_36 sg13g2_nand2_1 + PLACED ( 74880 0 ) N ;
    - u_logic_37 sg13g2_nand2_1 + PLACED ( 76800 0 ) N ;
    - u_logic_38 sg13g2_nand2_1 + PLACED ( 78720 0 ) N ;
    - u_logic_39 sg13g2_nand2_1 + PLACED ( 80640 0 ) N ;
    - u_logic_40 sg13g2_nand2_1 + PLACED ( 82560 0 ) N ;
    - u_logic_41 sg13g2_nand2_1 + PLACED ( 84480 0 ) N ;
    - u_logic_42 sg13g2_nand2_1 + PLACED ( 86400 0 ) N ;
    - u_logic_43 sg13g2_nand2_1 + PLACED ( 88320 0 ) N ;
    - u_logic_44 sg13g2_nand2_1 + PLACED ( 90240 0 ) N ;
    - u_logic_45 sg13g2_nand2_1 + PLACED ( 92160 0 ) N ;
    - u_logic_46 sg13g2_nand2_1 + PLACED ( 94080 0 ) N ;
    - u_logic_47 sg13g2_nand2_1 + PLACED ( 96000 0 ) N ;
    - u_logic_48 sg13g2_nand2_1 + PLACED ( 97920 0 ) N ;
    - u_logic_49 sg13g2_nand2_1 + PLACED ( 99840 0 ) N ;
    - u_logic_50 sg13g2_nand2_1 + PLACED ( 101760 0 ) N ;
    - u_logic_51 sg13g2_nand2_1 + PLACED ( 103680 0 ) N ;
    - u_logic_52 sg13g2_nand2_1 + PLACED ( 105600 0 ) N ;
    - u_logic_53 sg13g2_nand2_1 + PLACED ( 107520 0 ) N ;
    - u_logic_54 sg13g2_nand2_1 + PLACED ( 109440 0 ) N ;
    - u_logic_55 sg13g2_nand2_1 + PLACED ( 111360 0 ) N ;
    - u_logic_56 sg13g2_nand2_1 + PLACED ( 113280 0 ) N ;
    - u_logic_57 sg13g2_nand2_1 + PLACED ( 115200 0 ) N ;
    - u_logic_58 sg13g2_nand2_1 + PLACED ( 117120 0 ) N ;
    - u_logic_59 sg13g2_nand2_1 + PLACED ( 119040 0 ) N ;
    - u_logic_60 sg13g2_nand2_1 + PLACED ( 120960 0 ) N ;
    - u_logic_61 sg13g2_nand2_1 + PLACED ( 122880 0 ) N ;
    - u_logic_62 sg13g2_nand2_1 + PLACED ( 124800 0 ) N ;
    - u_logic_63 sg13g2_nand2_1 + PLACED ( 126720 0 ) N ;
    - u_logic_64 sg13g2_nand2_1 + PLACED ( 128640 0 ) N ;
    - u_logic_65 sg13g2_nand2_1 + PLACED ( 130560 0 ) N ;
    - u_logic_66 sg13g2_nand2_1 + PLACED ( 132480 0 ) N ;
    - u_logic_67 sg13g2_nand2_1 + PLACED ( 134400 0 ) N ;
    - u_logic_68 sg13g2_nand2_1 + PLACED ( 136320 0 ) N ;
    - u_logic_69 sg13g2_nand2_1 + PLACED ( 138240 0 ) N ;
    - u_logic_70 sg13g2_nand2_1 + PLACED ( 140160 0 ) N ;
    - u_logic_71 sg13g2_nand2_1 + PLACED ( 142080 0 ) N ;
    - u_logic_72 sg13g2_nand2_1 + PLACED ( 144000 0 ) N ;
    - u_logic_73 sg13g2_nand2_1 + PLACED ( 145920 0 ) N ;
    - u_logic_74 sg13g2_nand2_1 + PLACED ( 147840 0 ) N ;
    - u_logic_75 sg13g2_nand2_1 + PLACED ( 149760 0 ) N ;
    - u_logic_76 sg13g2_nand2_1 + PLACED ( 151680 0 ) N ;
    - u_logic_77 sg13g2_nand2_1 + PLACED ( 153600 0 ) N ;
    - u_logic_78 sg13g2_nand2_1 + PLACED ( 155520 0 ) N ;
    - u_logic_79 sg13g2_nand2_1 + PLACED ( 157440 0 ) N ;
    - u_logic_80 sg13g2_nand2_1 + PLACED ( 159360 0 ) N ;
    - u_logic_81 sg13g2_nand2_1 + PLACED ( 161280 0 ) N ;
    - u_logic_82 sg13g2_nand2_1 + PLACED ( 163200 0 ) N ;
    - u_logic_83 sg13g2_nand2_1 + PLACED ( 165120 0 ) N ;
    - u_logic_84 sg13g2_nand2_1 + PLACED ( 167040 0 ) N ;
    - u_logic_85 sg13g2_nand2_1 + PLACED ( 168960 0 ) N ;
    - u_logic_86 sg13g2_nand2_1 + PLACED ( 170880 0 ) N ;
    - u_logic_87 sg13g2_nand2_1 + PLACED ( 172800 0 ) N ;
    - u_logic_88 sg13g2_nand2_1 + PLACED ( 174720 0 ) N ;
    - u_logic_89 sg13g2_nand2_1 + PLACED ( 176640 0 ) N ;
    - u_logic_90 sg13g2_nand2_1 + PLACED ( 178560 0 ) N ;
    - u_logic_91 sg13g2_nand2_1 + PLACED ( 180480 0 ) N ;
    - u_logic_92 sg13g2_nand2_1 + PLACED ( 182400 0 ) N ;
    - u_logic_93 sg13g2_nand2_1 + PLACED ( 184320 0 ) N ;
    - u_logic_94 sg13g2_nand2_1 + PLACED ( 186240 0 ) N ;
    - u_logic_95 sg13g2_nand2_1 + PLACED ( 188160 0 ) N ;
    - u_logic_96 sg13g2_nand2_1 + PLACED ( 190080 0 ) N ;
    - u_logic_97 sg13g2_nand2_1 + PLACED ( 192000 0 ) N ;
    - u_logic_98 sg13g2_nand2_1 + PLACED ( 193920 0 ) N ;
    - u_logic_99 sg13g2_nand2_1 + PLACED ( 195840 0 ) N ;
    - u_logic_100 sg13g2_nand2_1 + PLACED ( 197760 0 ) N ;
    - u_logic_101 sg13g2_nand2_1 + PLACED ( 199680 0 ) N ;
    - u_logic_102 sg13g2_nand2_1 + PLACED ( 201600 0 ) N ;
    - u_logic_103 sg13g2_nand2_1 + PLACED ( 203520 0 ) N ;
    - u_logic_104 sg13g2_nand2_1 + PLACED ( 205440 0 ) N ;
    - u_logic_105 sg13g2_nand2_1 + PLACED ( 207360 0 ) N ;
    - u_logic_106 sg13g2_nand2_1 + PLACED ( 209280 0 ) N ;
    - u_logic_107 sg13g2_nand2_1 + PLACED ( 211200 0 ) N ;
    - u_logic_108 sg13g2_nand2_1 + PLACED ( 213120 0 ) N ;
    - u_logic_109 sg13g2_nand2_1 + PLACED ( 215040 0 ) N ;
    - u_logic_110 sg13g2_nand2_1 + PLACED ( 216960 0 ) N ;
    - u_logic_111 sg13g2_nand2_1 + PLACED ( 218880 0 ) N ;
    - u_logic_112 sg13g2_nand2_1 + PLACED ( 220800 0 ) N ;
    - u_logic_113 sg13g2_nand2_1 + PLACED ( 222720 0 ) N ;
    - u_logic_114 sg13g2_nand2_1 + PLACED ( 224640 0 ) N ;
    - u_logic_115 sg13g2_nand2_1 + PLACED ( 226560 0 ) N ;
    - u_logic_116 sg13g2_nand2_1 + PLACED ( 228480 0 ) N ;
    - u_logic_117 sg13g2_nand2_1 + PLACED ( 230400 0 ) N ;
    - u_logic_118 sg13g2_nand2_1 + PLACED ( 232320 0 ) N ;
    - u_logic_119 sg13g2_nand2_1 + PLACED ( 234240 0 ) N ;
    - u_logic_120 sg13g2_nand2_1 + PLACED ( 236160 0 ) N ;
    - u_logic_121 sg13g2_nand2_1 + PLACED ( 238080 0 ) N ;
    - u_logic_122 sg13g2_nand2_1 + PLACED ( 240000 0 ) N ;
    - u_logic_123 sg13g2_nand2_1 + PLACED ( 241920 0 ) N ;
    - u_logic_124 sg13g2_nand2_1 + PLACED ( 243840 0 ) N ;
    - u_logic_125 sg13g2_nand2_1 + PLACED ( 245760 0 ) N ;
    - u_logic_126 sg13g2_nand2_1 + PLACED ( 247680 0 ) N ;
    - u_logic_127 sg13g2_nand2_1 + PLACED ( 249600 0 ) N ;
    - u_logic_128 sg13g2_nand2_1 + PLACED ( 251520 0 ) N ;
    - u_logic_129 sg13g2_nand2_1 + PLACED ( 253440 0 ) N ;
    - u_logic_130 sg13g2_nand2_1 + PLACED ( 255360 0 ) N ;
    - u_logic_131 sg13g2_nand2_1 + PLACED ( 257280 0 ) N ;
    - u_logic_132 sg13g2_nand2_1 + PLACED ( 259200 0 ) N ;
    - u_logic_133 sg13g2_nand2_1 + PLACED ( 261120 0 ) N ;
    - u_logic_134 sg13g2_nand2_1 + PLACED ( 263040 0 ) N ;
    - u_logic_135 sg13g2_nand2_1 + PLACED ( 264960 0 ) N ;
    - u_logic_136 sg13g2_nand2_1 + PLACED ( 266880 0 ) N ;
    - u_logic_137 sg13g2_nand2_1 + PLACED ( 268800 0 ) N ;
    - u_logic_138 sg13g2_nand2_1 + PLACED ( 270720 0 ) N ;
    - u_logic_139 sg13g2_nand2_1 + PLACED ( 272640 0 ) N ;
    - u_logic_140 sg13g2_nand2_1 + PLACED ( 274560 0 ) N ;
    - u_logic_141 sg13g2_nand2_1 + PLACED ( 276480 0 ) N ;
    - u_logic_142 sg13g2_nand2_1 + PLACED ( 278400 0 ) N ;
    - u_logic_143 sg13g2_nand2_1 + PLACED ( 280320 0 ) N ;
    - u_logic_144 sg13g2_nand2_1 + PLACED ( 282240 0 ) N ;
    - u_logic_145 sg13g2_nand2_1 + PLACED ( 284160 0 ) N ;
    - u_logic_146 sg13g2_nand2_1 + PLACED ( 286080 0 ) N ;
    - u_logic_147 sg13g2_nand2_1 + PLACED ( 288000 0 ) N ;
    - u_logic_148 sg13g2_nand2_1 + PLACED ( 289920 0 ) N ;
    - u_logic_149 sg13g2_nand2_1 + PLACED ( 291840 0 ) N ;
    - u_logic_150 sg13g2_nand2_1 + PLACED ( 293760 0 ) N ;
    - u_logic_151 sg13g2_nand2_1 + PLACED ( 295680 0 ) N ;
    - u_logic_152 sg13g2_nand2_1 + PLACED ( 297600 0 ) N ;
    - u_logic_153 sg13g2_nand2_1 + PLACED ( 299520 0 ) N ;
    - u_logic_154 sg13g2_nand2_1 + PLACED ( 301440 0 ) N ;
    - u_logic_155 sg13g2_nand2_1 + PLACED ( 303360 0 ) N ;
    - u_logic_156 sg13g2_nand2_1 + PLACED ( 305280 0 ) N ;
    - u_logic_157 sg13g2_nand2_1 + PLACED ( 307200 0 ) N ;
    - u_logic_158 sg13g2_nand2_1 + PLACED ( 309120 0 ) N ;
    - u_logic_159 sg13g2_nand2_1 + PLACED ( 311040 0 ) N ;
    - u_logic_160 sg13g2_nand2_1 + PLACED ( 312960 0 ) N ;
    - u_logic_161 sg13g2_nand2_1 + PLACED ( 314880 0 ) N ;
    - u_logic_162 sg13g2_nand2_1 + PLACED ( 316800 0 ) N ;
    - u_logic_163 sg13g2_nand2_1 + PLACED ( 318720 0 ) N ;
    - u_logic_164 sg13g2_nand2_1 + PLACED ( 320640 0 ) N ;
    - u_logic_165 sg13g2_nand2_1 + PLACED ( 322560 0 ) N ;
    - u_logic_166 sg13g2_nand2_1 + PLACED ( 324480 0 ) N ;
    - u_logic_167 sg13g2_nand2_1 + PLACED ( 326400 0 ) N ;
    - u_logic_168 sg13g2_nand2_1 + PLACED ( 328320 0 ) N ;
    - u_logic_169 sg13g2_nand2_1 + PLACED ( 330240 0 ) N ;
    - u_logic_170 sg13g2_nand2_1 + PLACED ( 332160 0 ) N ;
    - u_logic_171 sg13g2_nand2_1 + PLACED ( 334080 0 ) N ;
    - u_logic_172 sg13g2_nand2_1 + PLACED ( 336000 0 ) N ;
    - u_logic_173 sg13g2_nand2_1 + PLACED ( 337920 0 ) N ;
    - u_logic_174 sg13g2_nand2_1 + PLACED ( 339840 0 ) N ;
    - u_logic_175 sg13g2_nand2_1 + PLACED ( 341760 0 ) N ;
    - u_logic_176 sg13g2_nand2_1 + PLACED ( 343680 0 ) N ;
    - u_logic_177 sg13g2_nand2_1 + PLACED ( 345600 0 ) N ;
    - u_logic_178 sg13g2_nand2_1 + PLACED ( 347520 0 ) N ;
    - u_logic_179 sg13g2_nand2_1 + PLACED ( 349440 0 ) N ;
    - u_logic_180 sg13g2_nand2_1 + PLACED ( 351360 0 ) N ;
    - u_logic_181 sg13g2_nand2_1 + PLACED ( 353280 0 ) N ;
    - u_logic_182 sg13g2_nand2_1 + PLACED ( 355200 0 ) N ;
    - u_logic_183 sg13g2_nand2_1 + PLACED ( 357120 0 ) N ;
    - u_logic_184 sg13g2_nand2_1 + PLACED ( 359040 0 ) N ;
    - u_logic_185 sg13g2_nand2_1 + PLACED ( 360960 0 ) N ;
    - u_logic_186 sg13g2_nand2_1 + PLACED ( 362880 0 ) N ;
    - u_logic_187 sg13g2_nand2_1 + PLACED ( 364800 0 ) N ;
    - u_logic_188 sg13g2_nand2_1 + PLACED ( 366720 0 ) N ;
    - u_logic_189 sg13g2_nand2_1 + PLACED ( 368640 0 ) N ;
    - u_logic_190 sg13g2_nand2_1 + PLACED ( 370560 0 ) N ;
    - u_logic_191 sg13g2_nand2_1 + PLACED ( 372480 0 ) N ;
    - u_logic_192 sg13g2_nand2_1 + PLACED ( 374400 0 ) N ;
    - u_logic_193 sg13g2_nand2_1 + PLACED ( 376320 0 ) N ;
    - u_logic_194 sg13g2_nand2_1 + PLACED ( 378240 0 ) N ;
    - u_logic_195 sg13g2_nand2_1 + PLACED ( 380160 0 ) N ;
    - u_logic_196 sg13g2_nand2_1 + PLACED ( 382080 0 ) N ;
    - u_logic_197 sg13g2_nand2_1 + PLACED ( 384000 0 ) N ;
    - u_logic_198 sg13g2_nand2_1 + PLACED ( 385920 0 ) N ;
    - u_logic_199 sg13g2_nand2_1 + PLACED ( 387840 0 ) N ;
    - u_fill_0 sg13g2_fill_2 + PLACED ( 389760 0 ) N ;
    - u_fill_1 sg13g2_fill_2 + PLACED ( 391680 0 ) N ;
    - u_fill_2 sg13g2_fill_2 + PLACED ( 393600 0 ) N ;
    - u_fill_3 sg13g2_fill_2 + PLACED ( 395520 0 ) N ;
    - u_fill_4 sg13g2_fill_2 + PLACED ( 397440 0 ) N ;
    - u_fill_5 sg13g2_fill_2 + PLACED ( 399360 0 ) N ;
    - u_fill_6 sg13g2_fill_2 + PLACED ( 401280 0 ) N ;
    - u_fill_7 sg13g2_fill_2 + PLACED ( 403200 0 ) N ;
    - u_fill_8 sg13g2_fill_2 + PLACED ( 405120 0 ) N ;
    - u_fill_9 sg13g2_fill_2 + PLACED ( 407040 0 ) N ;
    - u_fill_10 sg13g2_fill_2 + PLACED ( 408960 0 ) N ;
    - u_fill_11 sg13g2_fill_2 + PLACED ( 410880 0 ) N ;
    - u_fill_12 sg13g2_fill_2 + PLACED ( 412800 0 ) N ;
    - u_fill_13 sg13g2_fill_2 + PLACED ( 414720 0 ) N ;
    - u_fill_14 sg13g2_fill_2 + PLACED ( 416640 0 ) N ;
    - u_fill_15 sg13g2_fill_2 + PLACED ( 418560 0 ) N ;
    - u_fill_16 sg13g2_fill_2 + PLACED ( 420480 0 ) N ;
    - u_fill_17 sg13g2_fill_2 + PLACED ( 422400 0 ) N ;
    - u_fill_18 sg13g2_fill_2 + PLACED ( 424320 0 ) N ;
    - u_fill_19 sg13g2_fill_2 + PLACED ( 426240 0 ) N ;
    - u_fill_20 sg13g2_fill_2 + PLACED ( 428160 0 ) N ;
    - u_fill_21 sg13g2_fill_2 + PLACED ( 430080 0 ) N ;
    - u_fill_22 sg13g2_fill_2 + PLACED ( 432000 0 ) N ;
    - u_fill_23 sg13g2_fill_2 + PLACED ( 433920 0 ) N ;
    - u_fill_24 sg13g2_fill_2 + PLACED ( 435840 0 ) N ;
    - u_fill_25 sg13g2_fill_2 + PLACED ( 437760 0 ) N ;
    - u_fill_26 sg13g2_fill_2 + PLACED ( 439680 0 ) N ;
    - u_fill_27 sg13g2_fill_2 + PLACED ( 441600 0 ) N ;
    - u_fill_28 sg13g2_fill_2 + PLACED ( 443520 0 ) N ;
    - u_fill_29 sg13g2_fill_2 + PLACED ( 445440 0 ) N ;
    - u_fill_30 sg13g2_fill_2 + PLACED ( 447360 0 ) N ;
    - u_fill_31 sg13g2_fill_2 + PLACED ( 449280 0 ) N ;
    - u_fill_32 sg13g2_fill_2 + PLACED ( 451200 0 ) N ;
    - u_fill_33 sg13g2_fill_2 + PLACED ( 453120 0 ) N ;
    - u_fill_34 sg13g2_fill_2 + PLACED ( 455040 0 ) N ;
    - u_fill_35 sg13g2_fill_2 + PLACED ( 456960 0 ) N ;
    - u_fill_36 sg13g2_fill_2 + PLACED ( 458880 0 ) N ;
    - u_fill_37 sg13g2_fill_2 + PLACED ( 460800 0 ) N ;
    - u_fill_38 sg13g2_fill_2 + PLACED ( 462720 0 ) N ;
    - u_fill_39 sg13g2_fill_2 + PLACED ( 464640 0 ) N ;
    - u_fill_40 sg13g2_fill_2 + PLACED ( 466560 0 ) N ;
    - u_fill_41 sg13g2_fill_2 + PLACED ( 468480 0 ) N ;
    - u_fill_42 sg13g2_fill_2 + PLACED ( 470400 0 ) N ;
    - u_fill_43 sg13g2_fill_2 + PLACED ( 472320 0 ) N ;
    - u_fill_44 sg13g2_fill_2 + PLACED ( 474240 0 ) N ;
    - u_fill_45 sg13g2_fill_2 + PLACED ( 476160 0 ) N ;
    - u_fill_46 sg13g2_fill_2 + PLACED ( 478080 0 ) N ;
    - u_fill_47 sg13g2_fill_2 + PLACED ( 480000 0 ) N ;
    - u_fill_48 sg13g2_fill_2 + PLACED ( 481920 0 ) N ;
    - u_fill_49 sg13g2_fill_2 + PLACED ( 483840 0 ) N ;
    - hold100 sg13g2_dlygate4sd3_1 + PLACED ( 485760 0 ) N ;
    - hold101 sg13g2_dlygate4sd3_1 + PLACED ( 487680 0 ) N ;
    - hold102 sg13g2_dlygate4sd3_1 + PLACED ( 489600 0 ) N ;
    - hold103 sg13g2_dlygate4sd3_1 + PLACED ( 491520 0 ) N ;
    - hold104 sg13g2_dlygate4sd3_1 + PLACED ( 493440 0 ) N ;
    - hold105 sg13g2_dlygate4sd3_1 + PLACED ( 495360 0 ) N ;
END COMPONENTS

NETS 9 ;
    - between_end ( u_reg_0 Q ) ( u_reg_1 D ) + USE SIGNAL ;
    - net100 ( u_reg_1 Q ) ( hold100 A ) + USE SIGNAL ;
    - net101 ( hold100 X ) ( hold101 A ) + USE SIGNAL ;
    - net102 ( hold101 X ) ( hold102 A ) + USE SIGNAL ;
    - net103 ( hold102 X ) ( hold103 A ) + USE SIGNAL ;
    - net104 ( hold103 X ) ( hold104 A ) + USE SIGNAL ;
    - net105 ( hold104 X ) ( hold105 A ) + USE SIGNAL ;
    - sram_address ( hold105 X ) ( u_sram A_ADDR[0] ) + USE SIGNAL ;
    - sram_data ( u_sram A_DOUT[0] ) ( u_reg_0 D ) + USE SIGNAL ;
END NETS

END DESIGN
