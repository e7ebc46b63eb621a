from .arith import (bit_reverse, ceil_log2, fft_pass, fits, halve, norm_shift, round_shift,
                    twiddle_constant, twiddle_table, wrap)
from .datapath import (MASK_LEVEL, NEW, STORE_BITS, PassRecord, TemplateState, TileResult,
                       mask_product_shift, normalizer_energy, run_tile, spectrum_multiplier,
                       template_loader, template_product_shift, template_splitter, template_state,
                       tile_loader, transpose)
