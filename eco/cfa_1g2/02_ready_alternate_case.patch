diff -ruN a/tb/cfa_tb.sv b/tb/cfa_tb.sv
--- a/tb/cfa_tb.sv
+++ b/tb/cfa_tb.sv
@@ -93,6 +93,7 @@
   int run_left;
   bit run_low;
   int hold_low;
+  bit ready_alternate;
 
   // Reset and port rule tracking
   int low_edges;
@@ -261,6 +262,7 @@
   // beat in every cycle for N cycles, ahead of a reset), G (idle gap), V (chance of a gap before each beat), T
   // (ob_tready pattern), L (hold ob_tready low), R (reset), W (wait for output beats of the segment), S (seed), C
   // (progress note), D (exact cycles from the next marker's transfer to its status beat's) and # (comment).
+  // A 1 drives ob_tready high and low in alternate cycles, over the T pattern, and A 0 ends that.
   task automatic fetch();
     string line;
     string words[$];
@@ -332,6 +334,10 @@
         if (words.size() != 2) good = 1'b0;
         hold_low = count;
       end
+      "A": begin
+        if (words.size() != 2 || count > 1) good = 1'b0;
+        ready_alternate = count == 1;
+      end
       "R": begin
         if (words.size() != 2 || count < 1) good = 1'b0;
         if (fresh_reset) fail($sformatf("%s line %0d starts a reset in the cycle that ends one", in_name, line_number));
@@ -462,6 +468,7 @@
       end
       run_left--;
       ob_tready = !run_low;
+      if (ready_alternate) ob_tready = cycle[0];
     end
 
     // Retire an accepted beat
@@ -699,6 +706,7 @@
     run_left = 0;
     run_low = 1'b0;
     hold_low = 0;
+    ready_alternate = 1'b0;
     low_edges = 0;
     reset_cycles = 0;
     armed = 1'b0;
diff -ruN a/tests/cases/backpressure.in b/tests/cases/backpressure.in
--- a/tests/cases/backpressure.in
+++ b/tests/cases/backpressure.in
@@ -294,3 +294,237 @@
 B 3000000000000000107f005e096cf801107ffeffffecfb871064ff0d070bfa49
 T 0 1
 W 1134
+C ob_tready in alternate cycles
+A 1
+V 0
+B 1017ff7f023b092410600162fcd6fa29204c00000000004c101eff790710f9f8
+B 1017ffda03fbfc111048fff001ae0826101eff57fc63f884104c01c6fa9afecd
+B 101efefff81c070b2048000000000060104c007c074f08a71052ff4dfa08036c
+B 1033ff8ef57206b41017fff1f99a05681069ff3a01a8075d1033ff42f6650408
+B 103301e3f985fa82104801aefc5d015d101effae0a96f5da1017009009810203
+B 201700000000001e1048ff82fdca06a81060ffb60098f84d1060011105ce0adf
+B 101e0134036bfa571048018df704f9f21017ff21083bfde3101e00650771fcfd
+B 1033ffce066203921052019809c700cf1033011d002e02e81052ff6a030f0426
+B 103300e60634018b1060ffff0a7cf739204c0000000000481048019808080508
+B 101effb002e9041210600027f8a5f4e31052016e074dfdde104c01ccffd400ef
+B 1069ffa3f4d8fa6c1017ff6cff35079c1060fef9f4e209e210520164f5c604a3
+B 101eff70f76ffb3e1017ff700b9709f8101eff87025406de1033012b06660050
+B 106001d8083b05bc1069000cf60d0b33103301a30419043f10520119ff6bffc9
+B 20480000000000601017ffedfda0ff15204c0000000000331052013ff679fe9d
+B 103300db0924fb181017ff880491fe3810600017015f05221033ffa5f840f8a3
+B 106900a3fdfff911103301cd08a2f8e7101efef7fb9b07ae1048ff9e02bafafe
+B 106900c6fb84fd731017fee1f926f7e1101effa004150608106900f1fe3bfe1e
+B 104cffd1f71f08b7105201a9049bfa3c1052003cfb4600931033ff170961f462
+B 1017ffe005fe047310600173fd3803ec103301aa031b0acc1069ff54f755ff9b
+B 101eff0205f202c2101e0188f61c049b1060ff110362fc751052fed7f57c0840
+B 10520117faacff511033001d016205741069ff95f49cf623106901e4f67a02f8
+B 1017ff41fd580335104cffee06a8fd8e1052010c03d900811048fedd09770682
+B 10520151f491076f10690022fff5fcbd1017ff41f9b007941017004a0bb8f88c
+B 1033001bfce7037f10690079f727051a1017001ff573036410330001fe4b002c
+B 101700f6f8ee0aca10520107051306591060006b0384f65c101701740390f8c3
+B 104c0177f63df7ac101e0112f65000451052fee10a4ff45c103300a1f57efa79
+B 1069fee30af3091d10170106009e063d1069014a01a5f599104800bd05ca0768
+B 101e004c037402d510480101f8e406a41048012c03b008691069008efb2c01dc
+B 3000000000000000101700f30562002b1060ff0b02a3f6f01069ff40f498fde4
+B 103d019ef733f463103d01b80869f6ac103dff8df4770070103d0002fe3ff61e
+B 103d01abfd67f6ed203d00000000003d103d005805910a22103d00720788099e
+B 103d00c8f78509fa103d00ddff3cff2a103dffacf74efe24103d00b701c8fb0c
+B 3000000000000000103d014dff860aa9103dfefef97f030d103dfedc0957ff4e
+B 3000000000000000105500d509ad02e5105501f4fcd302201039000905c1f67b
+B 1011010ffb5a0414104dff95096e0af9102dff1208f6ff5d1035ffd0f5d0065c
+B 10070005f7caf8bd106a01320286fcf91016005d026ffc0c10230152f5ed06ad
+B 1078fedd0aff09f6102dff34fde0f4b61068ff59079e0548103500ba01a40318
+B 106a0078f811f708102bffbe012bf6e7104d01e9f525f5d7101600d90822fd36
+B 102b00650402fe721023018009b5ffb01023000d055c00ee102d00def99008e8
+B 106affc2fd7bf9b41007014ef86bf5be1068ffaef78afbc6202d000000000007
+B 107c000008cefad5101a019806e00636106a0068fe9807de106a018af6e800a0
+B 102dffbc0ac0fdb41016000c07f70a12102b0185002e00cc102300eafbd8f653
+B 1023015df75b06d120680000000000161068fee509b5f8fa1068006903b5063f
+B 102bfee1023b05e81078002404c40455104dff170000f698204d00000000002d
+B 106a015907c1fbe7102d01380a47faa5107c00b5f7020080101afed9fc31025b
+B 106a018df50f0205107c007b053f06e6101a00c406ab0137101600e404a60225
+B 101a014d055df6521035ff26fb51082c101101550ac6f86c102b016a011102bd
+B 101a00ccf60306d8104dff2d07e4fb45104d00b4f9ba0017102bff46013afba1
+B 30000000000000001023ff51f8c90b78103eff50011ffcf3103effc4f9c603f8
+B 1067fed6ff890217107fffa7f7defaaa1031ff49fdf603ae107900fc00acfeb1
+B 106bff59fab3000a102cffa9f8930b43106cff080698fa7f104bfff5f6e100b3
+B 103effb0033ff68d10190010032dfeee106700b0fe1af63c2036000000000056
+B 10670165fc0bffa6107e01aafaf7fc8610040095fc9a0a1d106dffe1fee603d9
+B 10310047feee09fb1009fed6f6590365100200aa00d3f96d102dff9b057007da
+B 105aff6200d507ae106c01440aee0ab91049018cf754f6c8102dfff80ae6fd47
+B 107e0166f45d0396207e000000000002106b00c3fe9a01bb1019ffdff45bfec3
+B 3000000000000000100dffcd08eefeac1040feebf891f62f1033ff6efa34fc9d
+B 103200d7061904d51032ff5ef88704431065fef50aa7fd5c1000ff1ffbf305db
+B 1065ff7c04dc0a2e103200e70444f574102a01d2094f076a1044005cf72cfce6
+B 1044ff330561fcd51032ff84f744f768100001a50bab0755103aff6ff7e9f58d
+B 102a011d031101a310010044fb2f00ce1044009ef7f30a1a1000003a0935ff1d
+B 100100b606430051103200d0ff190a9c102affb2070bfa1710650044f88c03cf
+B 102a014505af03ac1000ff1df51107ea103a00e602d3068e1001fef5fc3afae4
+B 1032ff7b05d4f5bf1044007ff5edf7721032fefffafef9b010320028f8b3fecf
+B 103a0037f5c704b5103a007cf8b9f628102a019a0aeefa721001ff92f496ffea
+B 1065ff84fd7cf8d5102a0169006f060b100000d50029f865103a006dfe07004c
+B 10000127fabb0a1e100100e60811034a1001009cfe8f03cf102a0020ff78fca7
+B 103200d10514093010650052ffd4000d103aff57079e000b103a00e0f5e5012c
+B 1065fef5f6f9f6de102aff5b01fbf7371065ff1bf50df8ac102aff3a066ef732
+B 1065ff1906e9fb571044017508c2feae1065fee1ff69f7e6203200000000003a
+B 3000000000000000102afed907b201f3103200cdfcebfda3103affb0fb55051c
+V 35
+B 107000f9f70f0239102a0152f7d2f7552003000000000052104f00310189ffce
+B 102a0106fb680339107f010a0badf967104f0136fb31fbfb101fffeffb62fcf4
+B 102aff57f97d05e01052019f043801b11009ff94f6ff09591034ff22f92efc91
+B 1046010c02dcf5681018ff31fc62021f1046006d08d9ff33102a016104c10854
+B 107c01b8f862fca5105600d7fb98f628104600cb0b610987107f0140f61800c1
+B 1034ff90fd9103f4205b00000000004a101f001309ef08041053ff7dfd970781
+B 107e0191fcb10a2b1046ff7a095af58f105bff0706b90754106000ddfd51fecb
+B 100901bd015dfce41030001805df01fb1018fefefc11fa382030000000000052
+B 104b00f5f4baf6f11060ff3af88efa3510600146f817f487105b0167f84cf7fc
+B 1009012308b30a741024ff19fd2d08b0102401ebf4ae053a1024ff6804c40b61
+B 107c007af812fb04104bff6bfccff69c101f003908bdf87e1050001cf6e2ff90
+B 1060ff48048bfab6104a00c9f69ff885107e007c0149f746107e00e4f9d609a7
+B 102a014f01a60747107001e2fd490a61101fff3c0adff70210190003fb1df544
+B 102401240abc08b81035ffcd03b204bb107c01e9f5cef98a107cffcc056effe7
+B 1034016d07c9fa811056ff5602f2f6981031013504660255101900b90a24fbd2
+B 106eff8b0b510ac51003ff6900e00130102700ae0185fa371002ff59f5f10060
+B 1070ff4aff1501951024ff4202bf0281100a0170f49104c21034001bf9b5f855
+B 105600fcf74d02051035fee7fe7d0a5b1031019ffd7d07b0107cffb008cff933
+B 103bff2ef566faec102701ec0a980399207c0000000000191034001c0737f66e
+B 203100000000000a103400cd0853fb901046ff4805e109cb101801e500ab0a74
+B 104bff2c023ff8cd105000ce052dff96200a0000000000701060ffae08580321
+B 102a010bff22f6f21027ff850772fab3105bfee4f7d0fcba10190077fdbaf6ca
+B 1027013b06f7fc011031fff602aa09ef1031ff6ef6a907141019ffa5fb47018d
+B 10310095f5fefa9210270033fdd7f729203500000000003b104aff330381fd04
+B 1030ffba064ffa1a105200d4ff8805571035ff9a08b2f88c107001d5fdc701e2
+B 103bfee403b508a6107e008d047b07f920310000000000021050ff39f7eaf46b
+B 103b003dfb5e062c105501a4098704d8100afee8022af912106001b905e6f607
+B 105300aef4ecf9e81024ffc506c5f492100200b603e1096a1031012c009a07f1
+B 1003012b0ab4039c101f01310a8a0551205300000000006e107cffcd0b4e0694
+B 102a012c00ca05e3103400950686f96a105000430b4bfb02100a005f0982f8cf
+B 1053ff34f75bf8341070ff380ba4fbd0204f00000000002710300160f5dcf6f8
+B 10350051fe63021d102400c9f458f738105501950029f94f1030ff92fc4103ee
+B 107001b9032906d61055ff14f46ef6a11030fef90a6d048e1056003a012ff893
+B 102afff4048307681060ffe90a91f5d5104b009ffcaaf5eb104a0068fc0cfa4e
+B 1024ff20ff1d0208204a00000000007c104b01bbfcc00a0e103001c1fce0ffdd
+B 3000000000000000102a006afff0fe6d103100c70ad4fcde100300f305820185
+B 104b01c0ffd4f557107501b5f711097f1065ff7b037cf70d2026000000000065
+B 107c009c03b0f60c203f00000000007510110061022cfd011002ff0308a102fe
+B 1066ff8e055cfe74106d00a8f5a20332104d00a0f587f7221065013d01d7fb83
+B 1002ff68fe5df4ca101700dffea803a910170167f50903031065ff2ef8d1fc55
+B 102b01a0fd2ff69f1026ff0600c7056c106500b9f8d40a2f1066004f038d0a34
+B 104e0141f895f4c21017ff3ff556fcaf105effe6fe4af8051065ff72040101a9
+B 107c011108e80a43103f01d2ffd5fcf2107b00af04e9ff4f107cfef8fe3408b5
+B 104d0063ff04fc3f107b000cf6560867101700ff05840703100601cd00d804c9
+B 100c003d0b37f44a1007ff2707c100ee101b00d70a2afa91100c01c4ffd40840
+B 103fffb3faebf5bc107101df0ab60669103fff800731fe4c1026016c0a40f51e
+B 104b0111fc5c0920103f0037f4dcf45f100c01180310f91e107bff5502b6fbe0
+B 1017000d00600525100cffa801c6fa431007ff14082cf497102b019f0b4701b1
+B 1018ff97f50bfb2d10710199036b0091102bffcc081bf4a0101700ce047a0634
+B 106d0053012afe231066ff05017ef54f107c012808f9fb68205500000000005e
+B 10260076099afeac101bffbffbe1fce9107c00f3f4d6fe5c104e0026f96209ad
+B 101b00ad0a9cf7f1101bffdaf8000a9b107501def76101311007ff42021b05e3
+B 10550189fb2c09d3107bff07fe59fb48105e006b02c1fd5e1018ffc40909093f
+B 3000000000000000101800c2f8e2fc2e106d019b0ad6018b101701d5fb3ff896
+B 103601be064af9d31055ff420227fd161042ff300b17fa27100200eff7570779
+B 1055008c065c0b461037ffb9fde1fcca1003ff67fcd4ff6a107900de007affab
+B 1002ffe60abff4a5106500b1fdd7075b1079ff03007801b4104d019df88009dc
+B 107e006afbfffc52104c00c3faebfb241042003ef4affd87107900630379f979
+B 103600280a7afea0107e009efc4afab11055ff93feb6f705104d004706270287
+B 10550025fba1016b1055001ffc21fc57100300d9f61801531065ff93f994f76b
+B 104c010206d10b7610430146ff41fd8e2043000000000036104d01ef0533ff02
+B 104301cd0026fac71043016df95bf9c7106400f0ff8dffbc105f0156fb0d039d
+B 100201e9f94804631037ff12f74afa91101f000cf69607401043ff3c051ffab1
+B 104dfedc051cffdf1079ffad021b072f107eff5ef66a07a3104dff56000dfd04
+B 104c012401ce039e1003ffc203a3030e104c00b8f7efff181064002d09400646
+B 10420107f73003cc101f00460696ff3d106500c7059d09cd1064ff9706a70920
+B 1036010bfcef0aad103601ec068e09711064ff96fc84026a1064ff31fc7a0ac0
+B 20640000000000371064009b0758fc7e101fffcb086300f2107900bbf634f6e1
+B 104dff95f8b1ff3f1079ffabf843056c1042ffbe0031fd33104d00a70827003a
+B 30000000000000001079ff57faea04e91065019afa76f8d41042ff9bfd35092f
+B 101dff11032c0b8e1070ffaf01b202ba106a00d90620f9f0101d000df98607f3
+B 104701cef56ef6c31020ff25f46004041020016f0b5c03901047ffa907dffebf
+B 101d00f401ef01c310330122f60301e01010003fff9dfba41019015e07270b1a
+B 1033ff22fd51062e101000ccff51f95e1010fff70497079b10520004fdc0f47e
+B 106affd60155fb0710270082fc81fcf0104fff9806a20586101d0075fde4fc9a
+B 1010000c05f7f4f6104f01e5fd29fdd41010ff83f5b50212106aff7efce003c7
+B 1070ff250a6cf67a107000f4fa8b09e1101f00e5fab50966103300cc01aefca8
+B 104701ccfc6af51d101dffb7013809a21033013afa40feb210700064fb61f7f7
+B 2033000000000065104b002801720adb1047fff2ff30fc52101000f609470727
+B 10520025fd7b0a001047fedf04bdfbfa104b00820b7206bb1065ffa00af202c2
+B 106afefcf9fef6bd104f006308c106af104b018c016bf6801047004cf5cc004c
+B 1010001ffa4807921010ffce04b806541027ff99ff6cfd301010ffc6089d0b8c
+B 104f0171fa7ef8e01027feeb06f00149101f011c0b1ffcdc104fff69010cfba8
+B 106affc3fd8df9f51010ffa403e9fce1105200f1faa30ad2102701d6000efe2d
+B 1020ff2d0162ff4a101f0103f56500101019009e01e808f410190009fa9dfcd2
+B 104bff7c05a80224104fff02f6c6f92d106500dbf73ef4e7101f004d05cf0a65
+B 1019ff92fa4105e3107001c0f821081f1070ff3af5770187101f0059038cfc62
+B 1065010df84afe631010ff08f5fbf606106afef4020cfbb010520112058e05c7
+B 1047ff59fd6ff6301027ff7efa1f07d31033ffdd092ffa14101d008afa8bf63f
+B 1020007cf764f545101001df09d2fe71101d0189f5dd008a1065010207d0038c
+B 102701de068c05c8204f00000000001d106a00f9fed0f5bf2019000000000010
+B 1070ff5cfd7803411052ff6a0591f8091052ffeefc80fbb8102001baf87a01f1
+B 106500d0f5d6f4cc1020fed504cf0b331033fff6f5af0209104fffe60af304a8
+B 10200117037502d4101dffe1f79704b2106aff3b0ae5003a106affd500a30a83
+B 103300a60ae1f970106a01b100d8f4dc105200900440ffce104700090121fe4e
+B 104fffe0091bfc3c102000e00772f933104701affa1307672047000000000019
+B 104f01d7077aff73104700a307a7097a104700e50903ffae102701b3fcbff740
+B 10330194fbd2037710270034085d01a8104701c3ffe1ff2b104fffe2f503006f
+B 106aff4bfea0fd4c101901d6090ef9c3106501ae0abaf75d104f016700baf5a8
+B 1047ffea0b14f582104bff00faa404c5104fff2dfcf10ab8105200b4fc7d0424
+B 1065fef0fb92f7ab1070fedcfb0c01bb106a01d3008df92810190044fe2a0044
+B 1070ffb5f74bff26101001bdfd98f5451020fed60b900b48104f01880933fee6
+B 104701d2f8dc087e104f006fff0605fa1047ff6a0698f8391020ffbf03750277
+B 10700070feb3028f1065ff7efb56f528104f0061f538fa9b107000d1f9e30b3b
+B 106aff3806d0fe44101d0107f686fa781070010b090c02571047ff36f4680910
+B 101ffffaf754017d1010ffa406c9095d1010010906e60b50104f000efb0cfb93
+B 105200960b1003df103301f4f69605a61033ff90f7caff6b1010ffa2fdfb0417
+B 104bfed6f4aff66910700163fc98f5fe1052ff3ef620023010270177092a00c1
+B 3000000000000000101f0120f62efd70101d00e1fb0b0322101000bd037902c9
+B 106801acfff8069c1006002cf7d3061f2057000000000045104eff0a0413090b
+B 106effc708fcfde2100e00d7fb1f0219107d00dffb0a044d1028ff60f571f911
+B 100effd2f931fc721069ffb4038efc8b10680027077107e11006ff57f5110823
+B 1035013f00e607b2205700000000002e10490080073affa01045ffc9f7500ad4
+B 1035ff61fddbfc5110070179096005991007ffab07c306ee104501caf8f5fe51
+B 1029011df87cf7c5104cfeebf87df70e1045003102cb04e31033fefd098cfdb1
+B 107600a604a6ff421073010f05fefc9f1029014efb5af57f102e00200289ff5c
+B 100400b7036ffe23104c00c00b5ef4ef1076ff9aff0bf9c2103f00c3f6f00943
+B 202800000000006910350061f471ff4a1073010a0611f879102effad03e1f4d8
+B 10750040fe40074b103001cafad1012f10490036067af88b1026ff0cf5680164
+B 3000000000000000202800000000005710740168fd87ffb51075ffb103d9ffa0
+B 102600c10088fa291071ff73007e0af6107100280a2901121071009d0a90045b
+B 1071004c04f2f90e10260133ffabf7b01026ff20f8e8f7b71071ff190a1ffa68
+B 102600300b26f78a1071ff2ef780f8311026ff8506960138107101500930f9b9
+B 2071000000000026102601b4fca1f60e10260104f895097e10710167f8fa0257
+B 10710048000001211026015ffeaafd9e107100d8067009261071ffbff72af85f
+B 1071ff5b0863ff8a1071ff50fc46fadc1071005cff150aa31071fef200a0f510
+B 1071015df863f50d1026ffdd03acfbb11026ffbe01c3f4bd1071012f0240f7ec
+B 1026008efbc9088410710048025100681026ff8909780002102601d5fe98fb02
+B 1071ff0cf7d400811026ff1df7850323102601ec05c10aaa1071ffd3fbf7f812
+B 1071008006a404bf1026ffd809d2fbd71071ff0a06b304eb1071ffdd019901cf
+B 207100000000007110710123f50dfc8620260000000000261071004b03e30b2e
+B 107100f9f755fa091071ff80098e072e107100c3fe9f027c107101c302030b8a
+B 1026ffc6f96df5ee10260057f626f86d107101ca030af7f5107100d703aff903
+B 10260011047cf7671071fefd0b8d06921026ff31fec3fad910710048070c01e1
+B 1071006d0107f9d910710134074bfc16102601d406d605c410710114fcedf86f
+B 102601f2072007031026ffd1f918fefa107101c305bd09d71071008e0b98fdf1
+B 1071feec0582f51f1071fee40567fece102601c70021fb23107100c608f2f980
+B 1026ff560aefff141071019b0808087e1071001ef995069610710031fc930443
+B 107101620359fd031071ffc404d0033c1071fef4f858fa7610260184f7380721
+B 1026ffd0f53207c91071014bf7000af81071018303b5fd6710710156fa79f605
+B 1071005efb24f7d810260104fe84fa8c107100d70a0efbc41026ff1a0996f822
+B 107100d405d902641071015f0026fb57102601edf6720b6f102601f2f6490669
+B 1071010df98c099b20710000000000261026ff49042002f01071ff7c070302aa
+B 1071ff65096cfbd31026fefcfa4af9a61026019d04bf01cb1026fed7f88ef4c7
+B 10260005f808f6b31026ff7ff861f54d1071019df71f069e107100a9ffb2016d
+B 1026018bf899042e107101d3f7b8fd931026ffb5044909aa1071fffc03fbfffb
+B 1071017c043108d21026ff65fe7d013b10710194fb33f6a92071000000000026
+B 1026ff7e039e092a107101c7fb57041e1071ff3cf9dbfb7810260018fdbefe5f
+B 1071000d0a620569102601e5fbd204cb20260000000000261026018a01650448
+B 1071ff930956006d1026003af5ebf63a1071ff150445fb3d1026011ff9e1f8f9
+B 10260105fccdff431026007405ac055a1071feeef79a0a65102600b207ed08c1
+B 10710116f6b8f5d21071ff5e0655fe131071003d05d80a451071006cff2ffbe8
+B 1026ff0c003b04651026ff7002a708d910260080f7ab028e107100020375f7ca
+B 102600300131fdfe1026ffb204b0f4671071ff950b0907d5107100d2fca7089b
+B 1071fef1013bfa931071ff9f00d10070102600a504780b201071ff4100d4f518
+B 1071ff42f51706231026004d0100007510260015094dfed21071006afdecff37
+B 1071ff8709ec049110260191ff88fdf71071ff270047fa0b1026006404db0537
+B 300000000000000010710031ff15048a1071ff6f05dc01f6107100f3f7acf7e8
+W 1816
diff -ruN a/tests/cases/backpressure.out b/tests/cases/backpressure.out
--- a/tests/cases/backpressure.out
+++ b/tests/cases/backpressure.out
@@ -1134,3 +1134,685 @@
 00000000000000000000000000000012 7f 0
 002c0000000000000000000000000000 7f 1
 0000000000000000000d000002000076 80 1
+ffffffd97000001b8d000002b7600022 1e 0
+ed217730000017b8db1c000004cf0654 1e 0
+01880bb80acafee1f573f5da007fffff 1e 0
+00000000000000000000000000000016 1e 0
+000c0000000000000000000000000000 1e 1
+000000cb2ffffffb2000000069f00016 33 0
+fddc548000001190df480000032d5f71 33 0
+01e309610accff17f572f462007fffff 33 0
+00000000000000000000000000000007 33 0
+000f0000000000000000000000000000 33 1
+000000aa70000014de0000013e700017 60 0
+05dafe6000000c829218000004a08761 60 0
+01d80a7c0adffeddf4e2f4e300000000 60 0
+00000000000000000000000000000009 60 0
+000e0000000000000000000000000000 60 1
+000000991ffffff1aa000000e4d0000f 52 0
+eb34bbc000000d468a08000001870039 52 0
+01a90a4f0840fed7f491f45c007fffff 52 0
+00000000000000000000000000000004 52 0
+000b0000000000000000000000000000 52 1
+0000002a6fffffba2effffffaa10000f 69 0
+083ed0a000000e1d3df000000262f7b9 69 0
+01e40af30b33fee3f498f59900000000 69 0
+00000000000000000000000000000006 69 0
+00090000000000000000000000000000 69 1
+0000000000000000000e01020500006d 80 1
+000000689fffffef05ffffffba20000e 3d 0
+05068c1000000a4f470400000350e674 3d 0
+01b809570aa9fedcf477f46300000000 3d 0
+00000000000000000000000000000004 3d 0
+000a0000000000000000000000000000 3d 1
+0000000000000000000f00000100000e 80 1
+0000000090000005c1ffffff67b00001 39 0
+fc939bb0000000846e040000005a9f19 39 0
+000905c1f67b000905c1f67b007fffff 39 0
+00000000000000000000000000000000 39 0
+00010000000000000000000000000000 39 1
+0000002c900000068000000050500002 55 0
+015422100000019ed3480000000ce4d9 55 0
+01f409ad02e500d5fcd3022000000000 55 0
+00000000000000000000000000000000 55 0
+00020000000000000000000000000000 55 1
+00000000000000000010000002000003 80 1
+000000063000000740fffffd5c30000a 07 0
+fecba970000008f7dd98000001fdf1cd 07 0
+014e0ac008e8ff12f7caf4b6007fffff 07 0
+00000000000000000000000000000005 07 0
+00050000000000000000000000000000 07 1
+000000264000000620ffffffc8000002 11 0
+f9b6690000000226b3200000004a0f20 11 0
+01550ac60414010ffb5af86c007fffff 11 0
+00000000000000000000000000000000 11 0
+00020000000000000000000000000000 11 1
+00000007b0000023c00000005c000008 16 0
+058d73500000062ac1d000000107839a 16 0
+00e409b50a12fee5f78af8fa00000000 16 0
+00000000000000000000000000000003 16 0
+00050000000000000000000000000000 16 1
+00000034e00000051c0000006f200005 1a 0
+fb18eba0000003ab0db0000000ba2212 1a 0
+019806e006d8fed9f603f652007fffff 1a 0
+00000000000000000000000000000001 1a 0
+00040000000000000000000000000000 1a 1
+000000477ffffff0fa000000fe700006 23 0
+f593dac0000005c1fb700000013d24f7 23 0
+018009b50b78ff51f5edf653007fffff 23 0
+00000000000000000000000000000001 23 0
+00050000000000000000000000000000 23 1
+0000001390000009e1ffffffa6b00006 2b 0
+ffa04d80000000644d7c000000934ecf 2b 0
+0185040205e8fee1002ef6e7007fffff 2b 0
+00000000000000000000000000000003 2b 0
+00030000000000000000000000000000 2b 1
+fffffffb0ffffff2c50000011a000003 35 0
+f9e040c000000201a6c400000074cae0 35 0
+00ba01a4082cff26f5d00318007fffff 35 0
+00000000000000000000000000000002 35 0
+00010000000000000000000000000000 35 1
+fffffff14ffffffae50000000eb00002 3e 0
+fe3de3d0000000a01b94000000190ee9 3e 0
+ffc4011f03f8ff50f9c6fcf3007fffff 3e 0
+00000000000000000000000000000002 3e 0
+00000000000000000000000000000000 3e 1
+00000017effffffe930000000d000002 2d 0
+0d5c31100000033b0a74000000dfa0c2 2d 0
+01e9096e0af9ff95f525f5d700000000 2d 0
+00000000000000000000000000000001 2d 0
+00010000000000000000000000000000 2d 1
+000000644fffffea62ffffff41f00007 6a 0
+008c39c000000550ad00000000d4680f 6a 0
+018d07c107deffc2f50ff70800000000 6a 0
+00000000000000000000000000000001 6a 0
+00060000000000000000000000000000 6a 1
+fffffff01000000fc3000000e4b00002 78 0
+0822d1e00000023e804400000075fc9d 78 0
+00240aff09f6fedd04c4045500000000 78 0
+00000000000000000000000000000001 78 0
+00010000000000000000000000000000 78 1
+00000013000000050f00000023b00003 7c 0
+ff231000000002e79d240000004a8bdd 7c 0
+00b508ce06e60000f702fad5007fffff 7c 0
+00000000000000000000000000000000 7c 0
+00030000000000000000000000000000 7c 1
+0000000000000000001101020c000038 80 1
+0000003baffffff027ffffff98900003 02 0
+fe25b9f000000285c80c000000442a71 02 0
+01aa00d3039600aaf45df96d007fffff 02 0
+00000000000000000000000000000000 02 0
+00030000000000000000000000000000 02 1
+000000095ffffffc9a000000a1d00001 04 0
+fdda17200000002e3290000000664749 04 0
+0095fc9a0a1d0095fc9a0a1d007fffff 04 0
+00000000000000000000000000000000 04 0
+00010000000000000000000000000000 04 1
+ffffffed6ffffff65900000036500001 09 0
+fdf3c1d000000174abc40000000b85d9 09 0
+fed6f6590365fed6f6590365007fffff 09 0
+00000000000000000000000000000001 09 0
+00000000000000000000000000000000 09 1
+fffffffcd0000008eeffffffeac00001 0d 0
+ff423e800000013ef51000000001c390 0d 0
+ffcd08eefeacffcd08eefeac007fffff 0d 0
+00000000000000000000000000000001 0d 0
+00000000000000000000000000000000 0d 1
+fffffffefffffff788ffffffdb100002 19 0
+00b0527000000246b90800000002adcd 19 0
+0010032dfeeeffdff45bfec300000000 19 0
+00000000000000000000000000000001 19 0
+00010000000000000000000000000000 19 1
+fffffffa9ffffff893000000b4300001 2c 0
+fac5f790000000dc91a40000007ed389 2c 0
+ffa9f8930b43ffa9f8930b43007fffff 2c 0
+00000000000000000000000000000001 2c 0
+00000000000000000000000000000000 2c 1
+fffffff9300000105600000052100002 2d 0
+00d052a0000002515e90000000450f55 2d 0
+fff80ae607daff9b0570fd4700000000 2d 0
+00000000000000000000000000000002 2d 0
+00000000000000000000000000000000 2d 1
+fffffff90ffffffce4000000da900002 31 0
+fedd08e00000001536a000000071265d 31 0
+0047feee09fbff49fdf603ae007fffff 31 0
+00000000000000000000000000000001 31 0
+00010000000000000000000000000000 31 1
+fffffff6effffffa34ffffffc9d00001 33 0
+013a1e40000000866a400000000b7849 33 0
+ff6efa34fc9dff6efa34fc9d00000000 33 0
+00000000000000000000000000000001 33 0
+00000000000000000000000000000000 33 1
+fffffffb000000033fffffff68d00001 3e 0
+fe153b300000002a26040000005949a9 3e 0
+ffb0033ff68dffb0033ff68d007fffff 3e 0
+00000000000000000000000000000001 3e 0
+00000000000000000000000000000000 3e 1
+ffffffeebffffff891ffffff62f00001 40 0
+048f89f0000000dd0884000000605ca1 40 0
+feebf891f62ffeebf891f62f00000000 40 0
+00000000000000000000000000000001 40 0
+00000000000000000000000000000000 40 1
+00000018cffffff754ffffff6c800001 49 0
+04ff1a000000012cce4000000054fc40 49 0
+018cf754f6c8018cf754f6c800000000 49 0
+00000000000000000000000000000000 49 0
+00010000000000000000000000000000 49 1
+ffffffff5ffffff6e10000000b300001 4b 0
+ff99f5300000014cc704000000007d29 4b 0
+fff5f6e100b3fff5f6e100b3007fffff 4b 0
+00000000000000000000000000000001 4b 0
+00000000000000000000000000000000 4b 1
+fffffff620000000d50000007ae00001 5a 0
+00663c6000000002c4e40000003afa44 5a 0
+ff6200d507aeff6200d507ae00000000 5a 0
+00000000000000000000000000000001 5a 0
+00000000000000000000000000000000 5a 1
+0000000ebffffff9aeffffff7f900003 67 0
+012f58900000004de9b800000063dbc5 67 0
+0165ff890217fed6fc0bf63c00000000 67 0
+00000000000000000000000000000001 67 0
+00020000000000000000000000000000 67 1
+00000001cffffff94d0000001c500002 6b 0
+ffd5f7c000000078373400000002fefd 6b 0
+00c3fe9a01bbff59fab3000a007fffff 6b 0
+00000000000000000000000000000001 6b 0
+00010000000000000000000000000000 6b 1
+00000004c00000118600000053800002 6c 0
+050e76600000028bbe100000009144b2 6c 0
+01440aee0ab9ff080698fa7f00000000 6c 0
+00000000000000000000000000000001 6c 0
+00010000000000000000000000000000 6c 1
+fffffffe1ffffffee60000003d900001 6d 0
+ffbc2f6000000004da900000000ecdf1 6d 0
+ffe1fee603d9ffe1fee603d9007fffff 6d 0
+00000000000000000000000000000001 6d 0
+00000000000000000000000000000000 6d 1
+0000000fc0000000acffffffeb100001 79 0
+fff1eec000000001ce4000000001b661 79 0
+00fc00acfeb100fc00acfeb1007fffff 79 0
+00000000000000000000000000000000 79 0
+00010000000000000000000000000000 79 1
+fffffffa7ffffff7deffffffaaa00001 7f 0
+02b656c00000010892100000001c78e4 7f 0
+ffa7f7defaaaffa7f7defaaa00000000 7f 0
+00000000000000000000000000000001 7f 0
+00000000000000000000000000000000 7f 1
+0000000000000000001200001400001d 80 1
+0000002170000000c80000016ba00006 00 0
+fa89b4a000000602a09800000137aa1c 00 0
+01a50bab0a1eff1df511f865007fffff 00 0
+00000000000000000000000000000002 00 0
+00040000000000000000000000000000 00 1
+000000103ffffff8e200000030600006 01 0
+027685400000044848d0000000342f1e 01 0
+00e6081103cffef5f496fae400000000 01 0
+00000000000000000000000000000002 01 0
+00040000000000000000000000000000 01 1
+00000047700000340affffff4500000a 2a 0
+fc1f48200000064979880000015723ba 2a 0
+01d20aee076afed9ff78f732007fffff 2a 0
+00000000000000000000000000000004 2a 0
+00060000000000000000000000000000 2a 1
+00000030cfffffd4e0ffffff33800012 3a 0
+08f3738000000bc2a5700000036a569c 3a 0
+00e7079e0a9cfefff5c7f57400000000 3a 0
+00000000000000000000000000000007 3a 0
+000b0000000000000000000000000000 3a 1
+000000221ffffff32fffffff9f500005 44 0
+003a2510000005777d9c000000c49f89 44 0
+017508c20a1aff33f5edf77200000000 44 0
+00000000000000000000000000000001 44 0
+00040000000000000000000000000000 44 1
+ffffffa95ffffff7b7fffffe70200009 65 0
+0923bdf000000701e0b400000190f2e0 65 0
+00520aa70a2efee1f50df6de00000000 65 0
+00000000000000000000000000000007 65 0
+00020000000000000000000000000000 65 1
+00000000000000000013000006000036 80 1
+000000a71ffffff6b2000002d8d00012 02 0
+f2ea451000000e597f08000002c5c9b3 02 0
+01e20ba40a61fee8f491f8cf007fffff 02 0
+00000000000000000000000000000006 02 0
+000c0000000000000000000000000000 02 1
+000000578000001a6e0000008bf0000b 52 0
+097dd3900000076516c0000000cc9ae9 52 0
+01c10ab40557fef9f5dcf6f800000000 52 0
+00000000000000000000000000000004 52 0
+00070000000000000000000000000000 52 1
+00000027400000010f0000010b100003 09 0
+002879700000027a6bcc000000ce5091 09 0
+01bd08b30a74ff94f6fffce400000000 09 0
+00000000000000000000000000000001 09 0
+00020000000000000000000000000000 09 1
+000000014ffffff91e0000006cb00003 18 0
+0160d120000000740378000000933091 18 0
+01e500ab0a74fefefc11fa3800000000 18 0
+00000000000000000000000000000002 18 0
+00010000000000000000000000000000 18 1
+00000043cffffffe0ffffffda4e0000a 19 0
+0a89230000000997988c000001835258 19 0
+01e90b4e0694ffa5f5cef54400000000 19 0
+00000000000000000000000000000004 19 0
+00060000000000000000000000000000 19 1
+0000000a8000002377ffffff9c900005 1f 0
+ff25c920000006a66b4c000000ef0649 1f 0
+01310adf0804ff3cfb62f702007fffff 1f 0
+00000000000000000000000000000002 1f 0
+00030000000000000000000000000000 1f 1
+000000080ffffffe5400000125600008 24 0
+05e2c8100000074057c00000020e6dea 24 0
+01eb0abc0b61ff19f458f49200000000 24 0
+00000000000000000000000000000005 24 0
+00030000000000000000000000000000 24 1
+0000004f4000001517fffffe77600007 27 0
+00025d00000003e27ec4000000b8d0da 27 0
+01ec0a980399ff85fb31f72900000000 27 0
+00000000000000000000000000000001 27 0
+00060000000000000000000000000000 27 1
+0000006f4ffffff77d0000012b300009 2a 0
+073704a0000002c5da8c000001a052e1 2a 0
+016104c10854ff57f7d2f6f200000000 2a 0
+00000000000000000000000000000002 2a 0
+00070000000000000000000000000000 2a 1
+0000001b8000000e4dfffffdec300007 34 0
+f7e50720000004f234340000010f1413 34 0
+016d085303f4ff22f92ef66e007fffff 34 0
+00000000000000000000000000000002 34 0
+00050000000000000000000000000000 34 1
+ffffffceeffffffdbd00000137d00007 3b 0
+ff6e9920000003c6ffec000001484d8f 3b 0
+005108b20a5bfee4f566f88c007fffff 3b 0
+00000000000000000000000000000005 3b 0
+00020000000000000000000000000000 3b 1
+000000106000002651ffffffd7c00005 46 0
+01ef673000000547cc9c000001989074 46 0
+010c0b6109cbff4802dcf56800000000 46 0
+00000000000000000000000000000002 46 0
+00030000000000000000000000000000 46 1
+fffffffb6fffffed01fffffebe100006 7c 0
+0dc06eb00000047dbe4c000000e1f7b1 7c 0
+016706b90754fee4f69ff7fc00000000 7c 0
+00000000000000000000000000000003 7c 0
+00030000000000000000000000000000 7c 1
+0000001e6fffffed32fffffe65300005 4b 0
+074e03f0000002900ba8000001a8d097 4b 0
+01bb023f0a0eff2cf4baf5eb00000000 4b 0
+00000000000000000000000000000002 4b 0
+00030000000000000000000000000000 4b 1
+000000066fffffff44fffffee9300004 50 0
+0271ee20000004bb4d280000009f6da1 50 0
+00ce0b4bff96ff39f6e2f46b00000000 50 0
+00000000000000000000000000000001 50 0
+00030000000000000000000000000000 50 1
+ffffffeeaffffff52f00000046200004 6e 0
+0eeb1c800000052d4a6c0000010e376a 6e 0
+00ae0b510ac5ff34f4ecf83400000000 6e 0
+00000000000000000000000000000003 6e 0
+00010000000000000000000000000000 6e 1
+00000024dffffffe1effffff4c800003 55 0
+09980bd000000382ac180000009c0de2 55 0
+01a4098704d8ff14f46ef6a100000000 55 0
+00000000000000000000000000000001 55 0
+00020000000000000000000000000000 55 1
+000000163ffffff706fffffe75800004 56 0
+ff54fee0000001a4ab38000000f49902 56 0
+00fc02f20205ff56f74df628007fffff 56 0
+00000000000000000000000000000001 56 0
+00030000000000000000000000000000 56 1
+0000001f5000000b50fffffd73a00007 60 0
+fe4efdb0000005a79bd0000001973e32 60 0
+01b90a910321ff3af817f487007fffff 60 0
+00000000000000000000000000000004 60 0
+00030000000000000000000000000000 60 1
+00000037effffffc4b00000131100004 7e 0
+fbb5dee00000011aacbc00000150457f 7e 0
+0191047b0a2b007cf9d6f746007fffff 7e 0
+00000000000000000000000000000000 7e 0
+00040000000000000000000000000000 7e 1
+00000024a0000001c5ffffffa2800002 7f 0
+fab7fb30000003a9d4a40000002c18f2 7f 0
+01400bad00c1010af618f967007fffff 7f 0
+00000000000000000000000000000000 7f 0
+00020000000000000000000000000000 7f 1
+00000000000000000014010215000084 80 1
+ffffffe6b0000006feffffff7c800002 02 0
+02c2b200000001348c2800000086a368 02 0
+ff6808a102feff03fe5df4ca00000000 02 0
+00000000000000000000000000000002 02 0
+00000000000000000000000000000000 02 1
+0000001cd0000000d80000004c900001 06 0
+0040998000000002d90000000016e5d1 06 0
+01cd00d804c901cd00d804c900000000 06 0
+00000000000000000000000000000000 06 0
+00010000000000000000000000000000 06 1
+ffffffd7d000001208ffffffb6800003 07 0
+fb65c5300000020d57a8000000a5b59e 07 0
+ff42082c05e3ff14021bf497007fffff 07 0
+00000000000000000000000000000003 07 0
+00000000000000000000000000000000 07 1
+0000002c1000000fe1fffffefeb00004 0c 0
+f5bfd980000002294e140000011d8271 0c 0
+01c40b370840ffa8ffd4f44a007fffff 0c 0
+00000000000000000000000000000001 0c 0
+00030000000000000000000000000000 0c 1
+00000006100000022cffffffd0100001 11 0
+ff97e2c000000012de4000000008fa01 11 0
+0061022cfd010061022cfd01007fffff 11 0
+00000000000000000000000000000000 11 0
+00010000000000000000000000000000 11 1
+000000534fffffeea4000000e4d00007 17 0
+0650aeb0000004d3d4a8000000ca8b11 17 0
+01d505840703ff3ff509f89600000000 17 0
+00000000000000000000000000000001 17 0
+00060000000000000000000000000000 17 1
+00000001dffffff6f600000009a00003 18 0
+0a396c20000003f161380000007b5bae 18 0
+00c20909093fff97f50bfb2d00000000 18 0
+00000000000000000000000000000002 18 0
+00010000000000000000000000000000 18 1
+00000011d0000008a7ffffffa0600004 1b 0
+f2b2a6f0000004a366d4000000d87cec 1b 0
+00d70a9c0a9bffbff800f7f1007fffff 1b 0
+00000000000000000000000000000002 1b 0
+00020000000000000000000000000000 1b 1
+0000000f9000000f9affffff3f300008 65 0
+f386f37000000531d0a000000171bec1 65 0
+016c0a400a2fff06f8d1f51e007fffff 65 0
+00000000000000000000000000000004 65 0
+00040000000000000000000000000000 65 1
+00000030b000001091fffffecf000003 2b 0
+fd14a280000003233cac000000dc3722 2b 0
+01a00b4701b1ffccfd2ff4a0007fffff 2b 0
+00000000000000000000000000000001 2b 0
+00020000000000000000000000000000 2b 1
+0000004cffffffe53fffffff00900006 75 0
+04ae21e00000058f4514000001587107 75 0
+01de0731097fff80f4dcf45f00000000 75 0
+00000000000000000000000000000002 75 0
+00040000000000000000000000000000 75 1
+0000002d1ffffffc30ffffffe7700002 4b 0
+fe09c8c0000000352280000000c4e791 4b 0
+01c0ffd409200111fc5cf557007fffff 4b 0
+00000000000000000000000000000000 4b 0
+00020000000000000000000000000000 4b 1
+000000103ffffff48bffffff36100002 4d 0
+0608eea0000001ba95040000005cb805 4d 0
+00a0ff04fc3f0063f587f72200000000 4d 0
+00000000000000000000000000000000 4d 0
+00020000000000000000000000000000 4d 1
+000000167ffffff1f7ffffffe6f00002 4e 0
+0135e2400000018b40f4000000dc01ed 4e 0
+0141f96209ad0026f895f4c200000000 4e 0
+00000000000000000000000000000000 4e 0
+00020000000000000000000000000000 4e 1
+0000001daffffffc37fffffff3600003 5e 0
+fd6f89400000008749d4000000a72286 5e 0
+018902c109d3ffe6fb2cf805007fffff 5e 0
+00000000000000000000000000000001 5e 0
+00020000000000000000000000000000 5e 1
+ffffffee2000000a67ffffffdf700003 66 0
+00bfc360000000ae3af4000000dccd81 66 0
+004f055c0a34ff05017ef54f00000000 66 0
+00000000000000000000000000000002 66 0
+00010000000000000000000000000000 66 1
+0000002960000001a20000002e000003 6d 0
+fed6c940000003890130000000101006 6d 0
+019b0ad603320053f5a2fe23007fffff 6d 0
+00000000000000000000000000000000 6d 0
+00030000000000000000000000000000 6d 1
+000000378000000e210000006fa00002 71 0
+04698410000001f9a074000000296932 71 0
+01df0ab606690199036b009100000000 71 0
+00000000000000000000000000000000 71 0
+00020000000000000000000000000000 71 1
+fffffff17ffffffc4effffffede00004 7b 0
+fa804c90000001fe55280000006e5c12 7b 0
+00af04e90867ff07f656fb48007fffff 7b 0
+00000000000000000000000000000002 7b 0
+00020000000000000000000000000000 7b 1
+0000002c000000089b0000002c800005 7c 0
+01024cc0000004b52b940000012ff962 7c 0
+012808f90a43fef8f4d6f60c00000000 7c 0
+00000000000000000000000000000001 7c 0
+00040000000000000000000000000000 7c 1
+00000000000000000015000014000044 80 1
+0000002beffffffb5e00000008100003 02 0
+f27c9120000003ae7948000000cc07d3 02 0
+01e90abf0779ffe6f757f4a5007fffff 02 0
+00000000000000000000000000000001 02 0
+00020000000000000000000000000000 02 1
+000000002ffffff68f0000003cb00003 03 0
+fffd97a0000001e5ae640000000b6d91 03 0
+00d903a3030eff67f618ff6a007fffff 03 0
+00000000000000000000000000000002 03 0
+00010000000000000000000000000000 03 1
+00000001d00000058f00000076f00003 1f 0
+fbea8d4000000329584400000036094d 1f 0
+004608630740ffcbf696ff3d007fffff 1f 0
+00000000000000000000000000000001 1f 0
+00020000000000000000000000000000 1f 1
+000000899000001222ffffff95e00008 36 0
+ff71d3300000044286b0000001574d3a 36 0
+01ec0a7a0aadff3cf95bf9c7007fffff 36 0
+00000000000000000000000000000001 36 0
+00070000000000000000000000000000 36 1
+ffffffee10000004f500000102500008 37 0
+064f1d800000048388cc0000012838a1 37 0
+00f009400ac0ff12f74afa9100000000 37 0
+00000000000000000000000000000005 37 0
+00030000000000000000000000000000 37 1
+fffffffceffffff45c0000001dc00005 42 0
+f9f7c880000005422c3000000092e87c 42 0
+01070b17092fff30f4affa27007fffff 42 0
+00000000000000000000000000000003 42 0
+00020000000000000000000000000000 42 1
+0000003a1ffffffb7900000095000004 4c 0
+074a7ee00000023274fc000000a8df38 4c 0
+012406d10b7600b8f7effb2400000000 4c 0
+00000000000000000000000000000000 4c 0
+00040000000000000000000000000000 4c 1
+0000002410000009db0000007c100007 4d 0
+fc6fdf400000042c7894000000721f3b 4d 0
+01ef082709dcfedcf880fd04007fffff 4d 0
+00000000000000000000000000000003 4d 0
+00040000000000000000000000000000 4d 1
+fffffffa5ffffffefbffffffd2300005 55 0
+054f7920000001434f9c000000e7a36b 55 0
+008c065c0b46ff42fba1f70500000000 55 0
+00000000000000000000000000000002 55 0
+00030000000000000000000000000000 55 1
+000000156ffffffb0d00000039d00001 5f 0
+fee1df9000000061faa40000000d0e49 5f 0
+0156fb0d039d0156fb0d039d007fffff 5f 0
+00000000000000000000000000000000 5f 0
+00010000000000000000000000000000 5f 1
+0000002a5ffffff77e00000016700004 65 0
+085f6ba0000001b06338000001133ecb 65 0
+019a059d09cdff93f994f76b00000000 65 0
+00000000000000000000000000000001 65 0
+00030000000000000000000000000000 65 1
+fffffffaefffffefe700000033d00007 79 0
+00f86f600000031aa9ac000000e9ebfd 79 0
+00de0379072fff03f634f6e100000000 79 0
+00000000000000000000000000000004 79 0
+00030000000000000000000000000000 79 1
+000000066fffffeeb3ffffffea600003 7e 0
+fd93a560000001e6c524000000640a6e 7e 0
+009efc4a07a3ff5ef66afab1007fffff 7e 0
+00000000000000000000000000000001 7e 0
+00020000000000000000000000000000 7e 1
+0000000000000000001600000d00003d 80 1
+000000d95000002f390000036350001f 10 0
+03f0be500000166b304c000006d92b99 10 0
+01df0b140b8cff08f468f4f600000000 10 0
+0000000000000000000000000000000c 10 0
+00130000000000000000000000000000 10 1
+000000a4ffffffdcdc0000008870001a 1d 0
+11b3d20000001360f4d0000003e9fcad 1d 0
+01e50af30b8eff02f503f5a800000000 1d 0
+0000000000000000000000000000000a 1d 0
+00100000000000000000000000000000 1d 1
+0000004c4ffffff216000000c0600007 1f 0
+fe678790000007888560000000e41c1a 1f 0
+01200b1f0a65fffaf565fc62007fffff 1f 0
+00000000000000000000000000000001 1f 0
+00060000000000000000000000000000 1f 1
+000000158000000fb700000130d0000a 20 0
+0de891c0000009e3d77c000001cd3f61 20 0
+01ba0b900b48fed5f460f54500000000 20 0
+00000000000000000000000000000005 20 0
+00050000000000000000000000000000 20 1
+0000005960000011dc0000000da00009 27 0
+03e3b750000004ba7f50000000c4c8a4 27 0
+01de092a07d3feebfa1ff74000000000 27 0
+00000000000000000000000000000003 27 0
+00060000000000000000000000000000 27 1
+000000951fffffdcf5fffffd41100012 65 0
+02129350000012c8df64000002ca2bf7 65 0
+01f40af2062efef0f5aff4cc00000000 65 0
+00000000000000000000000000000007 65 0
+000b0000000000000000000000000000 65 1
+0000001c2ffffff200fffffd7b500008 19 0
+082fc8d0000005067b900000014e6a0f 19 0
+01ce07df004cfedff56ef51d00000000 19 0
+00000000000000000000000000000004 19 0
+00040000000000000000000000000000 19 1
+fffffff8800000034a00000056800006 4b 0
+0ae51e700000050f7cc800000174afac 4b 0
+018c0b720adbfed6f4aff66900000000 4b 0
+00000000000000000000000000000003 4b 0
+00030000000000000000000000000000 4b 1
+00000029cfffffff6a000000cd90000a 52 0
+fcf41b50000005b23740000001f59b9f 52 0
+01120b100ad2ff3ef620f47e007fffff 52 0
+00000000000000000000000000000003 52 0
+00070000000000000000000000000000 52 1
+ffffffff0000000f19fffffcf300000d 6a 0
+006200d000000424a404000002659982 6a 0
+01d30ae50a83fef4f9fef4dc00000000 6a 0
+00000000000000000000000000000009 6a 0
+00040000000000000000000000000000 6a 1
+0000002c2fffffddab000000ef30000d 70 0
+f2675de0000008fb54ac000002452e19 70 0
+01c00a6c0b3bfedcf577f5fe007fffff 70 0
+00000000000000000000000000000006 70 0
+00070000000000000000000000000000 70 1
+0000000000000000001701020b000097 80 1
+0000000b700000036fffffffe2300001 04 0
+ff99a2d00000002f28840000000378c9 04 0
+00b7036ffe2300b7036ffe23007fffff 04 0
+00000000000000000000000000000000 04 0
+00010000000000000000000000000000 04 1
+fffffff83fffffece4000000e4200002 06 0
+f74fde00000002e98c2800000067ac8a 06 0
+002cf7d30823ff57f511061f007fffff 06 0
+00000000000000000000000000000001 06 0
+00010000000000000000000000000000 06 1
+000000124000001123000000c8700002 07 0
+06a43aa0000002508a240000004f5ab5 07 0
+0179096006eeffab07c3059900000000 07 0
+00000000000000000000000000000001 07 0
+00010000000000000000000000000000 07 1
+0000000a9ffffff450ffffffe8b00002 0e 0
+00df7d9000000118a488000000110935 0e 0
+00d7fb1f0219ffd2f931fc7200000000 0e 0
+00000000000000000000000000000001 0e 0
+00010000000000000000000000000000 0e 1
+fffffff0cffffff56800000016400001 26 0
+ff144a00000001c0e90000000001ef10 26 0
+ff0cf5680164ff0cf5680164007fffff 26 0
+00000000000000000000000000000001 26 0
+00000000000000000000000000000000 26 1
+fffffff14ffffff8ffffffff59c00002 57 0
+03ceb9b0000001f07a940000003c069a 57 0
+ffb4038efc8bff60f571f91100000000 57 0
+00000000000000000000000000000002 57 0
+00000000000000000000000000000000 57 1
+00000026bffffff3d6fffffed4400002 29 0
+06eaf120000001385ed0000000b2129a 29 0
+014efb5af7c5011df87cf57f00000000 29 0
+00000000000000000000000000000000 29 0
+00020000000000000000000000000000 29 1
+000000191ffffff97a00000023c00005 2e 0
+f8e89da00000026966100000010cd5ca 2e 0
+01ca03e10ad4ffadf750f4d8007fffff 2e 0
+00000000000000000000000000000002 2e 0
+00030000000000000000000000000000 2e 1
+0000001caffffffad100000012f00001 30 0
+ff9dd5f00000006b7a840000000166a1 30 0
+01cafad1012f01cafad1012f007fffff 30 0
+00000000000000000000000000000000 30 0
+00010000000000000000000000000000 30 1
+ffffffefd00000098cffffffdb100001 33 0
+fe9f5cc00000016c9240000000055461 33 0
+fefd098cfdb1fefd098cfdb1007fffff 33 0
+00000000000000000000000000000001 33 0
+00000000000000000000000000000000 33 1
+000000101ffffff33200000034d00003 35 0
+01707e100000022c0778000000494ac9 35 0
+013f00e607b2ff61f471fc5100000000 35 0
+00000000000000000000000000000001 35 0
+00020000000000000000000000000000 35 1
+0000000c3ffffff6f000000094300001 3f 0
+fac10d0000000148840000000055c789 3f 0
+00c3f6f0094300c3f6f00943007fffff 3f 0
+00000000000000000000000000000000 3f 0
+00010000000000000000000000000000 3f 1
+0000000b6000000db4ffffff82b00002 49 0
+fccfe7e000000178ad2000000037bf79 49 0
+0080073affa00036067af88b007fffff 49 0
+00000000000000000000000000000000 49 0
+00020000000000000000000000000000 49 1
+fffffffab0000003dbfffffebfd00002 4c 0
+fc566980000002e68e34000000ca7be5 4c 0
+00c00b5ef70efeebf87df4ef007fffff 4c 0
+00000000000000000000000000000001 4c 0
+00010000000000000000000000000000 4c 1
+fffffff0a00000041300000090b00001 4e 0
+024d7d100000004265a400000051c679 4e 0
+ff0a0413090bff0a0413090b00000000 4e 0
+00000000000000000000000000000001 4e 0
+00000000000000000000000000000000 4e 1
+0000001d3000000769000000e7d00002 68 0
+03a6c710000000dd808400000069c2d1 68 0
+01ac077107e10027fff8069c00000000 68 0
+00000000000000000000000000000000 68 0
+00020000000000000000000000000000 68 1
+fffffffc70000008fcffffffde200001 6e 0
+fecfa78000000142e040000000047b84 6e 0
+ffc708fcfde2ffc708fcfde2007fffff 6e 0
+00000000000000000000000000000001 6e 0
+00000000000000000000000000000000 6e 1
+000000219000000c0fffffff51800002 73 0
+fbe16cb000000122d4940000004413f2 73 0
+010f0611fc9f010a05fef879007fffff 73 0
+00000000000000000000000000000000 73 0
+00020000000000000000000000000000 73 1
+000000168ffffffd87fffffffb500001 74 0
+000b97300000001874c40000000015f9 74 0
+0168fd87ffb50168fd87ffb500000000 74 0
+00000000000000000000000000000000 74 0
+00010000000000000000000000000000 74 1
+ffffffff10000002190000006eb00002 75 0
+ff1cb6000000004777c40000003553f9 75 0
+004003d9074bffb1fe40ffa0007fffff 75 0
+00000000000000000000000000000001 75 0
+00010000000000000000000000000000 75 1
+0000000400000003b1ffffff90400002 76 0
+002862200000005a1874000000278408 76 0
+00a604a6ff42ff9aff0bf9c200000000 76 0
+00000000000000000000000000000001 76 0
+00010000000000000000000000000000 76 1
+0000000dfffffffb0a00000044d00001 7d 0
+feaaa020000000627190000000127f29 7d 0
+00dffb0a044d00dffb0a044d007fffff 7d 0
+00000000000000000000000000000000 7d 0
+00010000000000000000000000000000 7d 1
+00000000000000000018010216000027 80 1
+0000030e1000005097fffffc74200091 26 0
+330eac8000005f215894000019b1c590 26 0
+01f20b980b8afed7f50df46700000000 26 0
+00000000000000000000000000000038 26 0
+00590000000000000000000000000000 26 1
+00000000000000000019020201000091 80 1
diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -131,6 +131,9 @@
     def hold(self, cycles):
         self.lines.append(f"L {cycles}")
 
+    def alternate(self, on):
+        self.lines.append(f"A {int(on)}")
+
     def drain_time(self, cycles):
         self.lines.append(f"D {cycles}")
 
@@ -529,6 +532,18 @@
         batch(rng.randint(1, 30))
     case.ready(0, 1)
     case.wait_all()
+
+    # Output ready in alternate cycles, over back-to-back batches at full rate and then with input gaps, so that
+    # beats meet both phases of the output
+    case.note("ob_tready in alternate cycles")
+    case.alternate(True)
+    case.pacing(0)
+    for _ in range(6):
+        batch(rng.randint(1, 40))
+    case.pacing(35)
+    for _ in range(6):
+        batch(rng.randint(1, 40))
+    case.wait_all()
     return case
 
 
