# Checksums of the final DEF and GDS (geometry, written without time stamps) of release 1.4.2.
# Written by flow/common/base_sums.py record; the ECO stage refuses a rebuilt base that differs.
rag_top def c53dbeb20787b6a34a10e380dd8336491ad572c53faafa6c103328b6eacc6139
rag_top gds 49dada8c6d690002ef42614e59a126e2e7b87ea7c5c526cab0c80d6a97ce99e8
