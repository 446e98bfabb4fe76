VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tcon_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 2000000 ) ;
ROW ROW_0 CoreSite 400000 400000 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 400000 403780 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 400000 407560 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 400000 411340 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 400000 415120 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 400000 418900 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 400000 422680 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 400000 426460 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 400000 430240 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 400000 434020 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 400000 437800 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 400000 441580 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 400000 445360 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 400000 449140 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 400000 452920 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 400000 456700 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 400000 460480 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 400000 464260 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 400000 468040 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 400000 471820 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 400000 475600 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 400000 479380 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 400000 483160 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 400000 486940 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 400000 490720 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 400000 494500 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 400000 498280 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 400000 502060 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 400000 505840 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 400000 509620 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 400000 513400 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 400000 517180 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 400000 520960 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 400000 524740 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 400000 528520 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 400000 532300 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 400000 536080 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 400000 539860 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 400000 543640 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 400000 547420 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 400000 551200 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 400000 554980 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 400000 558760 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 400000 562540 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 400000 566320 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 400000 570100 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 400000 573880 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 400000 577660 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 400000 581440 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 400000 585220 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 400000 589000 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 400000 592780 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 400000 596560 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 400000 600340 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 400000 604120 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 400000 607900 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 400000 611680 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 400000 615460 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 400000 619240 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 400000 623020 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 400000 626800 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 400000 630580 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 400000 634360 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 400000 638140 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 400000 641920 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 400000 645700 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 400000 649480 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 400000 653260 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 400000 657040 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 400000 660820 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 400000 664600 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 400000 668380 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 400000 672160 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 400000 675940 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 400000 679720 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 400000 683500 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 400000 687280 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 400000 691060 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 400000 694840 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 400000 698620 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 400000 702400 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_81 CoreSite 400000 706180 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_82 CoreSite 400000 709960 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_83 CoreSite 400000 713740 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_84 CoreSite 400000 717520 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_85 CoreSite 400000 721300 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_86 CoreSite 400000 725080 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_87 CoreSite 400000 728860 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_88 CoreSite 400000 732640 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_89 CoreSite 400000 736420 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_90 CoreSite 400000 740200 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_91 CoreSite 400000 743980 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_92 CoreSite 400000 747760 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_93 CoreSite 400000 751540 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_94 CoreSite 400000 755320 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_95 CoreSite 400000 759100 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_96 CoreSite 400000 762880 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_97 CoreSite 400000 766660 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_98 CoreSite 400000 770440 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_99 CoreSite 400000 774220 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_100 CoreSite 400000 778000 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_101 CoreSite 400000 781780 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_102 CoreSite 400000 785560 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_103 CoreSite 400000 789340 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_104 CoreSite 400000 793120 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_105 CoreSite 400000 796900 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_106 CoreSite 400000 800680 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_107 CoreSite 400000 804460 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_108 CoreSite 400000 808240 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_109 CoreSite 400000 812020 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_110 CoreSite 400000 815800 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_111 CoreSite 400000 819580 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_112 CoreSite 400000 823360 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_113 CoreSite 400000 827140 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_114 CoreSite 400000 830920 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_115 CoreSite 400000 834700 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_116 CoreSite 400000 838480 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_117 CoreSite 400000 842260 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_118 CoreSite 400000 846040 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_119 CoreSite 400000 849820 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_120 CoreSite 400000 853600 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_121 CoreSite 400000 857380 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_122 CoreSite 400000 861160 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_123 CoreSite 400000 864940 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_124 CoreSite 400000 868720 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_125 CoreSite 400000 872500 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_126 CoreSite 400000 876280 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_127 CoreSite 400000 880060 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_128 CoreSite 400000 883840 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_129 CoreSite 400000 887620 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_130 CoreSite 400000 891400 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_131 CoreSite 400000 895180 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_132 CoreSite 400000 898960 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_133 CoreSite 400000 902740 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_134 CoreSite 400000 906520 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_135 CoreSite 400000 910300 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_136 CoreSite 400000 914080 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_137 CoreSite 400000 917860 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_138 CoreSite 400000 921640 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_139 CoreSite 400000 925420 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_140 CoreSite 400000 929200 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_141 CoreSite 400000 932980 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_142 CoreSite 400000 936760 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_143 CoreSite 400000 940540 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_144 CoreSite 400000 944320 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_145 CoreSite 400000 948100 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_146 CoreSite 400000 951880 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_147 CoreSite 400000 955660 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_148 CoreSite 400000 959440 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_149 CoreSite 400000 963220 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_150 CoreSite 400000 967000 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_151 CoreSite 400000 970780 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_152 CoreSite 400000 974560 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_153 CoreSite 400000 978340 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_154 CoreSite 400000 982120 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_155 CoreSite 400000 985900 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_156 CoreSite 400000 989680 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_157 CoreSite 400000 993460 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_158 CoreSite 400000 997240 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_159 CoreSite 400000 1001020 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_160 CoreSite 400000 1004800 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_161 CoreSite 400000 1008580 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_162 CoreSite 400000 1012360 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_163 CoreSite 400000 1016140 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_164 CoreSite 400000 1019920 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_165 CoreSite 400000 1023700 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_166 CoreSite 400000 1027480 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_167 CoreSite 400000 1031260 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_168 CoreSite 400000 1035040 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_169 CoreSite 400000 1038820 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_170 CoreSite 400000 1042600 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_171 CoreSite 400000 1046380 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_172 CoreSite 400000 1050160 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_173 CoreSite 400000 1053940 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_174 CoreSite 400000 1057720 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_175 CoreSite 400000 1061500 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_176 CoreSite 400000 1065280 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_177 CoreSite 400000 1069060 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_178 CoreSite 400000 1072840 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_179 CoreSite 400000 1076620 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_180 CoreSite 400000 1080400 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_181 CoreSite 400000 1084180 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_182 CoreSite 400000 1087960 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_183 CoreSite 400000 1091740 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_184 CoreSite 400000 1095520 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_185 CoreSite 400000 1099300 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_186 CoreSite 400000 1103080 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_187 CoreSite 400000 1106860 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_188 CoreSite 400000 1110640 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_189 CoreSite 400000 1114420 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_190 CoreSite 400000 1118200 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_191 CoreSite 400000 1121980 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_192 CoreSite 400000 1125760 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_193 CoreSite 400000 1129540 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_194 CoreSite 400000 1133320 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_195 CoreSite 400000 1137100 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_196 CoreSite 400000 1140880 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_197 CoreSite 400000 1144660 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_198 CoreSite 400000 1148440 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_199 CoreSite 400000 1152220 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_200 CoreSite 400000 1156000 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_201 CoreSite 400000 1159780 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_202 CoreSite 400000 1163560 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_203 CoreSite 400000 1167340 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_204 CoreSite 400000 1171120 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_205 CoreSite 400000 1174900 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_206 CoreSite 400000 1178680 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_207 CoreSite 400000 1182460 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_208 CoreSite 400000 1186240 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_209 CoreSite 400000 1190020 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_210 CoreSite 400000 1193800 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_211 CoreSite 400000 1197580 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_212 CoreSite 400000 1201360 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_213 CoreSite 400000 1205140 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_214 CoreSite 400000 1208920 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_215 CoreSite 400000 1212700 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_216 CoreSite 400000 1216480 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_217 CoreSite 400000 1220260 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_218 CoreSite 400000 1224040 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_219 CoreSite 400000 1227820 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_220 CoreSite 400000 1231600 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_221 CoreSite 400000 1235380 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_222 CoreSite 400000 1239160 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_223 CoreSite 400000 1242940 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_224 CoreSite 400000 1246720 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_225 CoreSite 400000 1250500 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_226 CoreSite 400000 1254280 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_227 CoreSite 400000 1258060 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_228 CoreSite 400000 1261840 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_229 CoreSite 400000 1265620 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_230 CoreSite 400000 1269400 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_231 CoreSite 400000 1273180 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_232 CoreSite 400000 1276960 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_233 CoreSite 400000 1280740 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_234 CoreSite 400000 1284520 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_235 CoreSite 400000 1288300 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_236 CoreSite 400000 1292080 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_237 CoreSite 400000 1295860 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_238 CoreSite 400000 1299640 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_239 CoreSite 400000 1303420 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_240 CoreSite 400000 1307200 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_241 CoreSite 400000 1310980 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_242 CoreSite 400000 1314760 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_243 CoreSite 400000 1318540 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_244 CoreSite 400000 1322320 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_245 CoreSite 400000 1326100 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_246 CoreSite 400000 1329880 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_247 CoreSite 400000 1333660 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_248 CoreSite 400000 1337440 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_249 CoreSite 400000 1341220 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_250 CoreSite 400000 1345000 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_251 CoreSite 400000 1348780 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_252 CoreSite 400000 1352560 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_253 CoreSite 400000 1356340 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_254 CoreSite 400000 1360120 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_255 CoreSite 400000 1363900 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_256 CoreSite 400000 1367680 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_257 CoreSite 400000 1371460 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_258 CoreSite 400000 1375240 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_259 CoreSite 400000 1379020 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_260 CoreSite 400000 1382800 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_261 CoreSite 400000 1386580 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_262 CoreSite 400000 1390360 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_263 CoreSite 400000 1394140 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_264 CoreSite 400000 1397920 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_265 CoreSite 400000 1401700 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_266 CoreSite 400000 1405480 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_267 CoreSite 400000 1409260 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_268 CoreSite 400000 1413040 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_269 CoreSite 400000 1416820 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_270 CoreSite 400000 1420600 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_271 CoreSite 400000 1424380 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_272 CoreSite 400000 1428160 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_273 CoreSite 400000 1431940 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_274 CoreSite 400000 1435720 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_275 CoreSite 400000 1439500 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_276 CoreSite 400000 1443280 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_277 CoreSite 400000 1447060 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_278 CoreSite 400000 1450840 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_279 CoreSite 400000 1454620 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_280 CoreSite 400000 1458400 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_281 CoreSite 400000 1462180 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_282 CoreSite 400000 1465960 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_283 CoreSite 400000 1469740 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_284 CoreSite 400000 1473520 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_285 CoreSite 400000 1477300 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_286 CoreSite 400000 1481080 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_287 CoreSite 400000 1484860 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_288 CoreSite 400000 1488640 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_289 CoreSite 400000 1492420 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_290 CoreSite 400000 1496200 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_291 CoreSite 400000 1499980 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_292 CoreSite 400000 1503760 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_293 CoreSite 400000 1507540 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_294 CoreSite 400000 1511320 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_295 CoreSite 400000 1515100 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_296 CoreSite 400000 1518880 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_297 CoreSite 400000 1522660 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_298 CoreSite 400000 1526440 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_299 CoreSite 400000 1530220 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_300 CoreSite 400000 1534000 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_301 CoreSite 400000 1537780 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_302 CoreSite 400000 1541560 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_303 CoreSite 400000 1545340 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_304 CoreSite 400000 1549120 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_305 CoreSite 400000 1552900 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_306 CoreSite 400000 1556680 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_307 CoreSite 400000 1560460 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_308 CoreSite 400000 1564240 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_309 CoreSite 400000 1568020 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_310 CoreSite 400000 1571800 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_311 CoreSite 400000 1575580 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_312 CoreSite 400000 1579360 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_313 CoreSite 400000 1583140 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_314 CoreSite 400000 1586920 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_315 CoreSite 400000 1590700 FS DO 2500 BY 1 STEP 480 0 ;
ROW ROW_316 CoreSite 400000 1594480 N DO 2500 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
- u_core.u_overdrive.u_table_red.g_512x32.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + PLACED ( 600000 600000 ) W ;
- u_core.u_overdrive.halo_buffer sg13g2_buf_1 + PLACED ( 590400 600600 ) N ;
- u_pad_link_clk.u_pad sg13g2_IOPadIn + FIXED ( 70000 960000 ) E ;
- u_pad_link_data_3.u_pad sg13g2_IOPadIn + FIXED ( 1750000 960000 ) W ;
- u_pad_pnl_de.u_pad sg13g2_IOPadOut16mA + FIXED ( 1750000 1060000 ) W ;
END COMPONENTS
END DESIGN
