# Release 1.3 top (dev-18, commit 29aca50, build/bvp_top/final/bvp_top.def); written by flow/eco/layout_digest.py write
DIEAREA 1 53812776766a8cd237642345e4c0aa82fe935934c26f9512a2971349de174886
ROWS 2132 920b2c7b0952caa59c7350ade87efeac022578aa848f42ad7e5d7f5ae722465b
VIAS 9 9858a7aef4c77d2979eebdb932432f454f0de455b12984bfe10103699e232002
NONDEFAULTRULES 1 e341eed15cfdc1be2fd016af6a9deb33810a6ff91d994e5d72ed3c967838adde
COMPONENTS 167925 862c58a65ca24833cccaf37e3c98011ac5c1c2a123475665b1db1f6ca5099abb
PINS 1016 b06a566ee8661f9ad4a1a2d02d762dc810180c9bfda421916e843f12b24ce1d2
BLOCKAGES 0 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
SPECIALNETS 2 4b3295823142df59f5db68dae46fc29b2a264b34f98f99c7eb6b68c17442f506
NETS 21866 7c6ec7ce68ec626a11f5fff5d0abdc0ad4074f1e24706534f2c30b0001fe9f9c
