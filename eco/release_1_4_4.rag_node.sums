# Checksums of the final DEF and GDS (geometry, written without time stamps) of release 1.4.4.
# Written by flow/common/base_sums.py record; the ECO stage refuses a rebuilt base that differs.
rag_node def 623ffa136d23ce91b523e70057367f7df6e069c7fa7860be0b1b84a4a2009ba4
rag_node gds 39a5dce6ac549e66013edb70308fb7557369ec309d8ac618c2f8dbdaa7c43b0d
