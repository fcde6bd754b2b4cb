VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;

COMPONENTS 475 ;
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
    - u_logic_200 sg13g2_nand2_1 + PLACED ( 389760 0 ) N ;
    - u_logic_201 sg13g2_nand2_1 + PLACED ( 391680 0 ) N ;
    - u_logic_202 sg13g2_nand2_1 + PLACED ( 393600 0 ) N ;
    - u_logic_203 sg13g2_nand2_1 + PLACED ( 395520 0 ) N ;
    - u_logic_204 sg13g2_nand2_1 + PLACED ( 397440 0 ) N ;
    - u_logic_205 sg13g2_nand2_1 + PLACED ( 399360 0 ) N ;
    - u_logic_206 sg13g2_nand2_1 + PLACED ( 401280 0 ) N ;
    - u_logic_207 sg13g2_nand2_1 + PLACED ( 403200 0 ) N ;
    - u_logic_208 sg13g2_nand2_1 + PLACED ( 405120 0 ) N ;
    - u_logic_209 sg13g2_nand2_1 + PLACED ( 407040 0 ) N ;
    - u_logic_210 sg13g2_nand2_1 + PLACED ( 408960 0 ) N ;
    - u_logic_211 sg13g2_nand2_1 + PLACED ( 410880 0 ) N ;
    - u_logic_212 sg13g2_nand2_1 + PLACED ( 412800 0 ) N ;
    - u_logic_213 sg13g2_nand2_1 + PLACED ( 414720 0 ) N ;
    - u_logic_214 sg13g2_nand2_1 + PLACED ( 416640 0 ) N ;
    - u_logic_215 sg13g2_nand2_1 + PLACED ( 418560 0 ) N ;
    - u_logic_216 sg13g2_nand2_1 + PLACED ( 420480 0 ) N ;
    - u_logic_217 sg13g2_nand2_1 + PLACED ( 422400 0 ) N ;
    - u_logic_218 sg13g2_nand2_1 + PLACED ( 424320 0 ) N ;
    - u_logic_219 sg13g2_nand2_1 + PLACED ( 426240 0 ) N ;
    - u_logic_220 sg13g2_nand2_1 + PLACED ( 428160 0 ) N ;
    - u_logic_221 sg13g2_nand2_1 + PLACED ( 430080 0 ) N ;
    - u_logic_222 sg13g2_nand2_1 + PLACED ( 432000 0 ) N ;
    - u_logic_223 sg13g2_nand2_1 + PLACED ( 433920 0 ) N ;
    - u_logic_224 sg13g2_nand2_1 + PLACED ( 435840 0 ) N ;
    - u_logic_225 sg13g2_nand2_1 + PLACED ( 437760 0 ) N ;
    - u_logic_226 sg13g2_nand2_1 + PLACED ( 439680 0 ) N ;
    - u_logic_227 sg13g2_nand2_1 + PLACED ( 441600 0 ) N ;
    - u_logic_228 sg13g2_nand2_1 + PLACED ( 443520 0 ) N ;
    - u_logic_229 sg13g2_nand2_1 + PLACED ( 445440 0 ) N ;
    - u_logic_230 sg13g2_nand2_1 + PLACED ( 447360 0 ) N ;
    - u_logic_231 sg13g2_nand2_1 + PLACED ( 449280 0 ) N ;
    - u_logic_232 sg13g2_nand2_1 + PLACED ( 451200 0 ) N ;
    - u_logic_233 sg13g2_nand2_1 + PLACED ( 453120 0 ) N ;
    - u_logic_234 sg13g2_nand2_1 + PLACED ( 455040 0 ) N ;
    - u_logic_235 sg13g2_nand2_1 + PLACED ( 456960 0 ) N ;
    - u_logic_236 sg13g2_nand2_1 + PLACED ( 458880 0 ) N ;
    - u_logic_237 sg13g2_nand2_1 + PLACED ( 460800 0 ) N ;
    - u_logic_238 sg13g2_nand2_1 + PLACED ( 462720 0 ) N ;
    - u_logic_239 sg13g2_nand2_1 + PLACED ( 464640 0 ) N ;
    - u_logic_240 sg13g2_nand2_1 + PLACED ( 466560 0 ) N ;
    - u_logic_241 sg13g2_nand2_1 + PLACED ( 468480 0 ) N ;
    - u_logic_242 sg13g2_nand2_1 + PLACED ( 470400 0 ) N ;
    - u_logic_243 sg13g2_nand2_1 + PLACED ( 472320 0 ) N ;
    - u_logic_244 sg13g2_nand2_1 + PLACED ( 474240 0 ) N ;
    - u_logic_245 sg13g2_nand2_1 + PLACED ( 476160 0 ) N ;
    - u_logic_246 sg13g2_nand2_1 + PLACED ( 478080 0 ) N ;
    - u_logic_247 sg13g2_nand2_1 + PLACED ( 480000 0 ) N ;
    - u_logic_248 sg13g2_nand2_1 + PLACED ( 481920 0 ) N ;
    - u_logic_249 sg13g2_nand2_1 + PLACED ( 483840 0 ) N ;
    - u_logic_250 sg13g2_nand2_1 + PLACED ( 485760 0 ) N ;
    - u_logic_251 sg13g2_nand2_1 + PLACED ( 487680 0 ) N ;
    - u_logic_252 sg13g2_nand2_1 + PLACED ( 489600 0 ) N ;
    - u_logic_253 sg13g2_nand2_1 + PLACED ( 491520 0 ) N ;
    - u_logic_254 sg13g2_nand2_1 + PLACED ( 493440 0 ) N ;
    - u_logic_255 sg13g2_nand2_1 + PLACED ( 495360 0 ) N ;
    - u_logic_256 sg13g2_nand2_1 + PLACED ( 497280 0 ) N ;
    - u_logic_257 sg13g2_nand2_1 + PLACED ( 499200 0 ) N ;
    - u_logic_258 sg13g2_nand2_1 + PLACED ( 501120 0 ) N ;
    - u_logic_259 sg13g2_nand2_1 + PLACED ( 503040 0 ) N ;
    - u_logic_260 sg13g2_nand2_1 + PLACED ( 504960 0 ) N ;
    - u_logic_261 sg13g2_nand2_1 + PLACED ( 506880 0 ) N ;
    - u_logic_262 sg13g2_nand2_1 + PLACED ( 508800 0 ) N ;
    - u_logic_263 sg13g2_nand2_1 + PLACED ( 510720 0 ) N ;
    - u_logic_264 sg13g2_nand2_1 + PLACED ( 512640 0 ) N ;
    - u_logic_265 sg13g2_nand2_1 + PLACED ( 514560 0 ) N ;
    - u_logic_266 sg13g2_nand2_1 + PLACED ( 516480 0 ) N ;
    - u_logic_267 sg13g2_nand2_1 + PLACED ( 518400 0 ) N ;
    - u_logic_268 sg13g2_nand2_1 + PLACED ( 520320 0 ) N ;
    - u_logic_269 sg13g2_nand2_1 + PLACED ( 522240 0 ) N ;
    - u_logic_270 sg13g2_nand2_1 + PLACED ( 524160 0 ) N ;
    - u_logic_271 sg13g2_nand2_1 + PLACED ( 526080 0 ) N ;
    - u_logic_272 sg13g2_nand2_1 + PLACED ( 528000 0 ) N ;
    - u_logic_273 sg13g2_nand2_1 + PLACED ( 529920 0 ) N ;
    - u_logic_274 sg13g2_nand2_1 + PLACED ( 531840 0 ) N ;
    - u_logic_275 sg13g2_nand2_1 + PLACED ( 533760 0 ) N ;
    - u_logic_276 sg13g2_nand2_1 + PLACED ( 535680 0 ) N ;
    - u_logic_277 sg13g2_nand2_1 + PLACED ( 537600 0 ) N ;
    - u_logic_278 sg13g2_nand2_1 + PLACED ( 539520 0 ) N ;
    - u_logic_279 sg13g2_nand2_1 + PLACED ( 541440 0 ) N ;
    - u_logic_280 sg13g2_nand2_1 + PLACED ( 543360 0 ) N ;
    - u_logic_281 sg13g2_nand2_1 + PLACED ( 545280 0 ) N ;
    - u_logic_282 sg13g2_nand2_1 + PLACED ( 547200 0 ) N ;
    - u_logic_283 sg13g2_nand2_1 + PLACED ( 549120 0 ) N ;
    - u_logic_284 sg13g2_nand2_1 + PLACED ( 551040 0 ) N ;
    - u_logic_285 sg13g2_nand2_1 + PLACED ( 552960 0 ) N ;
    - u_logic_286 sg13g2_nand2_1 + PLACED ( 554880 0 ) N ;
    - u_logic_287 sg13g2_nand2_1 + PLACED ( 556800 0 ) N ;
    - u_logic_288 sg13g2_nand2_1 + PLACED ( 558720 0 ) N ;
    - u_logic_289 sg13g2_nand2_1 + PLACED ( 560640 0 ) N ;
    - u_logic_290 sg13g2_nand2_1 + PLACED ( 562560 0 ) N ;
    - u_logic_291 sg13g2_nand2_1 + PLACED ( 564480 0 ) N ;
    - u_logic_292 sg13g2_nand2_1 + PLACED ( 566400 0 ) N ;
    - u_logic_293 sg13g2_nand2_1 + PLACED ( 568320 0 ) N ;
    - u_logic_294 sg13g2_nand2_1 + PLACED ( 570240 0 ) N ;
    - u_logic_295 sg13g2_nand2_1 + PLACED ( 572160 0 ) N ;
    - u_logic_296 sg13g2_nand2_1 + PLACED ( 574080 0 ) N ;
    - u_logic_297 sg13g2_nand2_1 + PLACED ( 576000 0 ) N ;
    - u_logic_298 sg13g2_nand2_1 + PLACED ( 577920 0 ) N ;
    - u_logic_299 sg13g2_nand2_1 + PLACED ( 579840 0 ) N ;
    - u_logic_300 sg13g2_nand2_1 + PLACED ( 581760 0 ) N ;
    - u_logic_301 sg13g2_nand2_1 + PLACED ( 583680 0 ) N ;
    - u_logic_302 sg13g2_nand2_1 + PLACED ( 585600 0 ) N ;
    - u_logic_303 sg13g2_nand2_1 + PLACED ( 587520 0 ) N ;
    - u_logic_304 sg13g2_nand2_1 + PLACED ( 589440 0 ) N ;
    - u_logic_305 sg13g2_nand2_1 + PLACED ( 591360 0 ) N ;
    - u_logic_306 sg13g2_nand2_1 + PLACED ( 593280 0 ) N ;
    - u_logic_307 sg13g2_nand2_1 + PLACED ( 595200 0 ) N ;
    - u_logic_308 sg13g2_nand2_1 + PLACED ( 597120 0 ) N ;
    - u_logic_309 sg13g2_nand2_1 + PLACED ( 599040 0 ) N ;
    - u_logic_310 sg13g2_nand2_1 + PLACED ( 600960 0 ) N ;
    - u_logic_311 sg13g2_nand2_1 + PLACED ( 602880 0 ) N ;
    - u_logic_312 sg13g2_nand2_1 + PLACED ( 604800 0 ) N ;
    - u_logic_313 sg13g2_nand2_1 + PLACED ( 606720 0 ) N ;
    - u_logic_314 sg13g2_nand2_1 + PLACED ( 608640 0 ) N ;
    - u_logic_315 sg13g2_nand2_1 + PLACED ( 610560 0 ) N ;
    - u_logic_316 sg13g2_nand2_1 + PLACED ( 612480 0 ) N ;
    - u_logic_317 sg13g2_nand2_1 + PLACED ( 614400 0 ) N ;
    - u_logic_318 sg13g2_nand2_1 + PLACED ( 616320 0 ) N ;
    - u_logic_319 sg13g2_nand2_1 + PLACED ( 618240 0 ) N ;
    - u_logic_320 sg13g2_nand2_1 + PLACED ( 620160 0 ) N ;
    - u_logic_321 sg13g2_nand2_1 + PLACED ( 622080 0 ) N ;
    - u_logic_322 sg13g2_nand2_1 + PLACED ( 624000 0 ) N ;
    - u_logic_323 sg13g2_nand2_1 + PLACED ( 625920 0 ) N ;
    - u_logic_324 sg13g2_nand2_1 + PLACED ( 627840 0 ) N ;
    - u_logic_325 sg13g2_nand2_1 + PLACED ( 629760 0 ) N ;
    - u_logic_326 sg13g2_nand2_1 + PLACED ( 631680 0 ) N ;
    - u_logic_327 sg13g2_nand2_1 + PLACED ( 633600 0 ) N ;
    - u_logic_328 sg13g2_nand2_1 + PLACED ( 635520 0 ) N ;
    - u_logic_329 sg13g2_nand2_1 + PLACED ( 637440 0 ) N ;
    - u_logic_330 sg13g2_nand2_1 + PLACED ( 639360 0 ) N ;
    - u_logic_331 sg13g2_nand2_1 + PLACED ( 641280 0 ) N ;
    - u_logic_332 sg13g2_nand2_1 + PLACED ( 643200 0 ) N ;
    - u_logic_333 sg13g2_nand2_1 + PLACED ( 645120 0 ) N ;
    - u_logic_334 sg13g2_nand2_1 + PLACED ( 647040 0 ) N ;
    - u_logic_335 sg13g2_nand2_1 + PLACED ( 648960 0 ) N ;
    - u_logic_336 sg13g2_nand2_1 + PLACED ( 650880 0 ) N ;
    - u_logic_337 sg13g2_nand2_1 + PLACED ( 652800 0 ) N ;
    - u_logic_338 sg13g2_nand2_1 + PLACED ( 654720 0 ) N ;
    - u_logic_339 sg13g2_nand2_1 + PLACED ( 656640 0 ) N ;
    - u_logic_340 sg13g2_nand2_1 + PLACED ( 658560 0 ) N ;
    - u_logic_341 sg13g2_nand2_1 + PLACED ( 660480 0 ) N ;
    - u_logic_342 sg13g2_nand2_1 + PLACED ( 662400 0 ) N ;
    - u_logic_343 sg13g2_nand2_1 + PLACED ( 664320 0 ) N ;
    - u_logic_344 sg13g2_nand2_1 + PLACED ( 666240 0 ) N ;
    - u_logic_345 sg13g2_nand2_1 + PLACED ( 668160 0 ) N ;
    - u_logic_346 sg13g2_nand2_1 + PLACED ( 670080 0 ) N ;
    - u_logic_347 sg13g2_nand2_1 + PLACED ( 672000 0 ) N ;
    - u_logic_348 sg13g2_nand2_1 + PLACED ( 673920 0 ) N ;
    - u_logic_349 sg13g2_nand2_1 + PLACED ( 675840 0 ) N ;
    - u_logic_350 sg13g2_nand2_1 + PLACED ( 677760 0 ) N ;
    - u_logic_351 sg13g2_nand2_1 + PLACED ( 679680 0 ) N ;
    - u_logic_352 sg13g2_nand2_1 + PLACED ( 681600 0 ) N ;
    - u_logic_353 sg13g2_nand2_1 + PLACED ( 683520 0 ) N ;
    - u_logic_354 sg13g2_nand2_1 + PLACED ( 685440 0 ) N ;
    - u_logic_355 sg13g2_nand2_1 + PLACED ( 687360 0 ) N ;
    - u_logic_356 sg13g2_nand2_1 + PLACED ( 689280 0 ) N ;
    - u_logic_357 sg13g2_nand2_1 + PLACED ( 691200 0 ) N ;
    - u_logic_358 sg13g2_nand2_1 + PLACED ( 693120 0 ) N ;
    - u_logic_359 sg13g2_nand2_1 + PLACED ( 695040 0 ) N ;
    - u_logic_360 sg13g2_nand2_1 + PLACED ( 696960 0 ) N ;
    - u_logic_361 sg13g2_nand2_1 + PLACED ( 698880 0 ) N ;
    - u_logic_362 sg13g2_nand2_1 + PLACED ( 700800 0 ) N ;
    - u_logic_363 sg13g2_nand2_1 + PLACED ( 702720 0 ) N ;
    - u_logic_364 sg13g2_nand2_1 + PLACED ( 704640 0 ) N ;
    - u_logic_365 sg13g2_nand2_1 + PLACED ( 706560 0 ) N ;
    - u_logic_366 sg13g2_nand2_1 + PLACED ( 708480 0 ) N ;
    - u_logic_367 sg13g2_nand2_1 + PLACED ( 710400 0 ) N ;
    - u_logic_368 sg13g2_nand2_1 + PLACED ( 712320 0 ) N ;
    - u_logic_369 sg13g2_nand2_1 + PLACED ( 714240 0 ) N ;
    - u_logic_370 sg13g2_nand2_1 + PLACED ( 716160 0 ) N ;
    - u_logic_371 sg13g2_nand2_1 + PLACED ( 718080 0 ) N ;
    - u_logic_372 sg13g2_nand2_1 + PLACED ( 720000 0 ) N ;
    - u_logic_373 sg13g2_nand2_1 + PLACED ( 721920 0 ) N ;
    - u_logic_374 sg13g2_nand2_1 + PLACED ( 723840 0 ) N ;
    - u_logic_375 sg13g2_nand2_1 + PLACED ( 725760 0 ) N ;
    - u_logic_376 sg13g2_nand2_1 + PLACED ( 727680 0 ) N ;
    - u_logic_377 sg13g2_nand2_1 + PLACED ( 729600 0 ) N ;
    - u_logic_378 sg13g2_nand2_1 + PLACED ( 731520 0 ) N ;
    - u_logic_379 sg13g2_nand2_1 + PLACED ( 733440 0 ) N ;
    - u_logic_380 sg13g2_nand2_1 + PLACED ( 735360 0 ) N ;
    - u_logic_381 sg13g2_nand2_1 + PLACED ( 737280 0 ) N ;
    - u_logic_382 sg13g2_nand2_1 + PLACED ( 739200 0 ) N ;
    - u_logic_383 sg13g2_nand2_1 + PLACED ( 741120 0 ) N ;
    - u_logic_384 sg13g2_nand2_1 + PLACED ( 743040 0 ) N ;
    - u_logic_385 sg13g2_nand2_1 + PLACED ( 744960 0 ) N ;
    - u_logic_386 sg13g2_nand2_1 + PLACED ( 746880 0 ) N ;
    - u_logic_387 sg13g2_nand2_1 + PLACED ( 748800 0 ) N ;
    - u_logic_388 sg13g2_nand2_1 + PLACED ( 750720 0 ) N ;
    - u_logic_389 sg13g2_nand2_1 + PLACED ( 752640 0 ) N ;
    - u_logic_390 sg13g2_nand2_1 + PLACED ( 754560 0 ) N ;
    - u_logic_391 sg13g2_nand2_1 + PLACED ( 756480 0 ) N ;
    - u_logic_392 sg13g2_nand2_1 + PLACED ( 758400 0 ) N ;
    - u_logic_393 sg13g2_nand2_1 + PLACED ( 760320 0 ) N ;
    - u_logic_394 sg13g2_nand2_1 + PLACED ( 762240 0 ) N ;
    - u_logic_395 sg13g2_nand2_1 + PLACED ( 764160 0 ) N ;
    - u_logic_396 sg13g2_nand2_1 + PLACED ( 766080 0 ) N ;
    - u_logic_397 sg13g2_nand2_1 + PLACED ( 0 3780 ) N ;
    - u_logic_398 sg13g2_nand2_1 + PLACED ( 1920 3780 ) N ;
    - u_logic_399 sg13g2_nand2_1 + PLACED ( 3840 3780 ) N ;
    - u_fill_0 sg13g2_fill_2 + PLACED ( 5760 3780 ) N ;
    - u_fill_1 sg13g2_fill_2 + PLACED ( 7680 3780 ) N ;
    - u_fill_2 sg13g2_fill_2 + PLACED ( 9600 3780 ) N ;
    - u_fill_3 sg13g2_fill_2 + PLACED ( 11520 3780 ) N ;
    - u_fill_4 sg13g2_fill_2 + PLACED ( 13440 3780 ) N ;
    - u_fill_5 sg13g2_fill_2 + PLACED ( 15360 3780 ) N ;
    - u_fill_6 sg13g2_fill_2 + PLACED ( 17280 3780 ) N ;
    - u_fill_7 sg13g2_fill_2 + PLACED ( 19200 3780 ) N ;
    - u_fill_8 sg13g2_fill_2 + PLACED ( 21120 3780 ) N ;
    - u_fill_9 sg13g2_fill_2 + PLACED ( 23040 3780 ) N ;
    - u_fill_10 sg13g2_fill_2 + PLACED ( 24960 3780 ) N ;
    - u_fill_11 sg13g2_fill_2 + PLACED ( 26880 3780 ) N ;
    - u_fill_12 sg13g2_fill_2 + PLACED ( 28800 3780 ) N ;
    - u_fill_13 sg13g2_fill_2 + PLACED ( 30720 3780 ) N ;
    - u_fill_14 sg13g2_fill_2 + PLACED ( 32640 3780 ) N ;
    - u_fill_15 sg13g2_fill_2 + PLACED ( 34560 3780 ) N ;
    - u_fill_16 sg13g2_fill_2 + PLACED ( 36480 3780 ) N ;
    - u_fill_17 sg13g2_fill_2 + PLACED ( 38400 3780 ) N ;
    - u_fill_18 sg13g2_fill_2 + PLACED ( 40320 3780 ) N ;
    - u_fill_19 sg13g2_fill_2 + PLACED ( 42240 3780 ) N ;
    - u_fill_20 sg13g2_fill_2 + PLACED ( 44160 3780 ) N ;
    - u_fill_21 sg13g2_fill_2 + PLACED ( 46080 3780 ) N ;
    - u_fill_22 sg13g2_fill_2 + PLACED ( 48000 3780 ) N ;
    - u_fill_23 sg13g2_fill_2 + PLACED ( 49920 3780 ) N ;
    - u_fill_24 sg13g2_fill_2 + PLACED ( 51840 3780 ) N ;
    - u_fill_25 sg13g2_fill_2 + PLACED ( 53760 3780 ) N ;
    - u_fill_26 sg13g2_fill_2 + PLACED ( 55680 3780 ) N ;
    - u_fill_27 sg13g2_fill_2 + PLACED ( 57600 3780 ) N ;
    - u_fill_28 sg13g2_fill_2 + PLACED ( 59520 3780 ) N ;
    - u_fill_29 sg13g2_fill_2 + PLACED ( 61440 3780 ) N ;
    - u_fill_30 sg13g2_fill_2 + PLACED ( 63360 3780 ) N ;
    - u_fill_31 sg13g2_fill_2 + PLACED ( 65280 3780 ) N ;
    - u_fill_32 sg13g2_fill_2 + PLACED ( 67200 3780 ) N ;
    - u_fill_33 sg13g2_fill_2 + PLACED ( 69120 3780 ) N ;
    - u_fill_34 sg13g2_fill_2 + PLACED ( 71040 3780 ) N ;
    - u_fill_35 sg13g2_fill_2 + PLACED ( 72960 3780 ) N ;
    - u_fill_36 sg13g2_fill_2 + PLACED ( 74880 3780 ) N ;
    - u_fill_37 sg13g2_fill_2 + PLACED ( 76800 3780 ) N ;
    - u_fill_38 sg13g2_fill_2 + PLACED ( 78720 3780 ) N ;
    - u_fill_39 sg13g2_fill_2 + PLACED ( 80640 3780 ) N ;
    - u_fill_40 sg13g2_fill_2 + PLACED ( 82560 3780 ) N ;
    - u_fill_41 sg13g2_fill_2 + PLACED ( 84480 3780 ) N ;
    - u_fill_42 sg13g2_fill_2 + PLACED ( 86400 3780 ) N ;
    - u_fill_43 sg13g2_fill_2 + PLACED ( 88320 3780 ) N ;
    - u_fill_44 sg13g2_fill_2 + PLACED ( 90240 3780 ) N ;
    - u_fill_45 sg13g2_fill_2 + PLACED ( 92160 3780 ) N ;
    - u_fill_46 sg13g2_fill_2 + PLACED ( 94080 3780 ) N ;
    - u_fill_47 sg13g2_fill_2 + PLACED ( 96000 3780 ) N ;
    - u_fill_48 sg13g2_fill_2 + PLACED ( 97920 3780 ) N ;
    - u_fill_49 sg13g2_fill_2 + PLACED ( 99840 3780 ) N ;
    - hold100 sg13g2_dlygate4sd3_1 + PLACED ( 101760 3780 ) N ;
    - hold101 sg13g2_dlygate4sd3_1 + PLACED ( 103680 3780 ) N ;
    - hold102 sg13g2_dlygate4sd3_1 + PLACED ( 105600 3780 ) N ;
    - hold103 sg13g2_dlygate4sd3_1 + PLACED ( 107520 3780 ) N ;
    - hold104 sg13g2_dlygate4sd3_1 + PLACED ( 109440 3780 ) N ;
    - hold105 sg13g2_dlygate4sd3_1 + PLACED ( 111360 3780 ) N ;
    - hold106 sg13g2_dlygate4sd3_1 + PLACED ( 113280 3780 ) N ;
    - hold107 sg13g2_dlygate4sd3_1 + PLACED ( 115200 3780 ) N ;
    - hold108 sg13g2_dlygate4sd3_1 + PLACED ( 117120 3780 ) N ;
    - hold109 sg13g2_dlygate4sd3_1 + PLACED ( 119040 3780 ) N ;
    - hold110 sg13g2_dlygate4sd3_1 + PLACED ( 120960 3780 ) N ;
    - hold111 sg13g2_dlygate4sd3_1 + PLACED ( 122880 3780 ) N ;
    - hold112 sg13g2_dlygate4sd3_1 + PLACED ( 124800 3780 ) N ;
    - hold113 sg13g2_dlygate4sd3_1 + PLACED ( 126720 3780 ) N ;
    - hold114 sg13g2_dlygate4sd3_1 + PLACED ( 128640 3780 ) N ;
    - hold115 sg13g2_dlygate4sd3_1 + PLACED ( 130560 3780 ) N ;
    - hold116 sg13g2_dlygate4sd3_1 + PLACED ( 132480 3780 ) N ;
    - hold117 sg13g2_dlygate4sd3_1 + PLACED ( 134400 3780 ) N ;
    - hold118 sg13g2_dlygate4sd3_1 + PLACED ( 136320 3780 ) N ;
    - hold119 sg13g2_dlygate4sd3_1 + PLACED ( 138240 3780 ) N ;
    - hold120 sg13g2_dlygate4sd3_1 + PLACED ( 140160 3780 ) N ;
    - hold121 sg13g2_dlygate4sd3_1 + PLACED ( 142080 3780 ) N ;
END COMPONENTS

NETS 25 ;
    - net100 ( u_reg_0 Q ) ( hold100 A ) + USE SIGNAL ;
    - net101 ( hold100 X ) ( hold101 A ) + USE SIGNAL ;
    - net102 ( hold101 X ) ( hold102 A ) + USE SIGNAL ;
    - net103 ( hold102 X ) ( hold103 A ) + USE SIGNAL ;
    - net104 ( hold103 X ) ( hold104 A ) + USE SIGNAL ;
    - net105 ( hold104 X ) ( hold105 A ) + USE SIGNAL ;
    - net106 ( hold105 X ) ( hold106 A ) + USE SIGNAL ;
    - net107 ( hold106 X ) ( hold107 A ) + USE SIGNAL ;
    - net108 ( hold107 X ) ( hold108 A ) + USE SIGNAL ;
    - net109 ( hold108 X ) ( hold109 A ) + USE SIGNAL ;
    - net110 ( hold109 X ) ( hold110 A ) + USE SIGNAL ;
    - net111 ( hold110 X ) ( hold111 A ) + USE SIGNAL ;
    - net112 ( hold111 X ) ( hold112 A ) + USE SIGNAL ;
    - net113 ( hold112 X ) ( hold113 A ) + USE SIGNAL ;
    - net114 ( hold113 X ) ( hold114 A ) + USE SIGNAL ;
    - net115 ( hold114 X ) ( hold115 A ) + USE SIGNAL ;
    - net116 ( hold115 X ) ( hold116 A ) + USE SIGNAL ;
    - net117 ( hold116 X ) ( hold117 A ) + USE SIGNAL ;
    - net118 ( hold117 X ) ( hold118 A ) + USE SIGNAL ;
    - net119 ( hold118 X ) ( hold119 A ) + USE SIGNAL ;
    - between_end ( hold119 X ) ( u_reg_1 D ) + USE SIGNAL ;
    - net120 ( u_reg_1 Q ) ( hold120 A ) + USE SIGNAL ;
    - net121 ( hold120 X ) ( hold121 A ) + USE SIGNAL ;
    - sram_address ( hold121 X ) ( u_sram A_ADDR[0] ) + USE SIGNAL ;
    - sram_data ( u_sram A_DOUT[0] ) ( u_reg_0 D ) + USE SIGNAL ;
END NETS

END DESIGN
