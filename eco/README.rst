Changes kept outside the build
==============================

The folders below hold scripts and configurations that earlier releases ran
and that the present layout no longer needs. No make target, sign-off run or
CI step reads them. Each one runs only in a checkout of the commit named
here, with its files back at the paths they had there.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Folder
     - Commit
     - Content
   * - ``release_1.1_metal_patch``
     - ``ea68545``
     - Release 1.1's metal-only patch of the top: the REVISION change through
       the spare tie cells (``flow/common/metal_patch.tcl`` with
       ``flow/fde_top/metal_patch.map``), the make include of its reports
       (``mk/patch.mk``), the patched-path report and the DRC windows over
       the patch. At that commit ``make layout`` applies the patch to
       release 1.0's rebuilt layout, by rules in ``mk/flow.mk``, and
       ``make patch-reports`` writes its reports.
   * - ``release_1.1_equiv``
     - ``4748a7c``
     - The release 1.2 candidate's second sign-off configurations, which ran
       only equiv and proved its final netlists against release 1.1's
       synthesized netlists. They held while the function was release
       1.1's. Their make rules (``make reference-synth``) stand in
       ``mk/base.mk`` at that commit.
