==========
Pinyon-PSB
==========

Pinyon-PSB is the split-K partial-sum reduction buffer of one tensor core.

* `Specification <specification.html>`_
* `Interface reference <interface.html>`_
* `Integration notes <integration.html>`_
* `Design review <design_review.html>`_
