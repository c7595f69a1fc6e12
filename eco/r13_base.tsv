# -----------------------------------------------------------------------------
# r13_base.tsv
# Digests of the Release 1.2 final layouts
# -----------------------------------------------------------------------------
# No digest was recorded when Release 1.2 (commit f6ff92b) was released. These
# were taken from a clean-clone build of commit f6ff92b by make, with
# scripts/base_check.py --record. Paths start from the build folder.
#   file         SHA-256 of the whole file
#   gds-undated  SHA-256 of the GDS stream with the two dates of its library
#                header and of every structure header set to zero
file	method	sha256
orc_top/eco/final.odb	file	57b5aab90248e260f7c0370cd9378d1da1793d9834b4b0a08c5a0e35f4f809d5
orc_cal/eco/final.odb	file	3da0f49a2db37faa16598a931429e0132e0612c6eb0bd9f223e303a45da92a90
orc_top/eco/final.def	file	033f6b8b2cb20dbdcbb8d920ee6c9eb98e06c9a260480331a15e150c60cd73d0
orc_cal/eco/final.def	file	0be311d2b9f184604aa3090334da5cf2d0e50b5f6df9b49d8c73f32142c7b90e
orc_top/eco/final.gds	gds-undated	fbf8f24bc92c41604b1062e2b830f89d7ad2c917b8a8e5841148298b39a15317
orc_cal/eco/final.gds	gds-undated	a25a589f11c273b6bd54adc2679cc115f511816a98ce70c920c21b43952c4afc
