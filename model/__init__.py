# ==========================================================================
# __init__.py
# Reference model of the Mothallah-BBRX receiver
# ==========================================================================

import os

# Pin the BLAS pools so that runs repeat and stay within four threads
for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")
