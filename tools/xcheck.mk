# ============================================================================
#  xcheck.mk
#  Four-state simulator command of the X check
# ============================================================================

# scripts/xcheck.py puts the file list in {files} and the bench in {top}.
# The kit's cell models are read without their specify blocks.
XCHECK_RUN = poppy sim --threads 2 -nospecify -f {files} --top {top}
